# ----------------------------------------------------------------------------
# floorplan.tcl - halos, rows, taps and reserved tracks of zts
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro halos
# ----------------------------------------------------------------------------

# An instance halo holds its widths on the left, bottom, right and top.
set halo [expr {round($::zts(halo) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { odb::dbBox_create $inst $halo $halo $halo $halo }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::zts(halo) -halo_width_y $::zts(halo)

# Rows shorter than the minimum beside a macro would get no tap, so they go.
# tapcell -row_min_width removed every row here, hence the loop.
set min_row [expr {round($::zts(min_row) * $dbu)}]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] dx] < $min_row} {
        odb::dbRow_destroy $row
        incr removed
    }
}
utl::info FLW 922 "Removed $removed rows under $::zts(min_row) um."

tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::zts(halo) \
    -halo_width_y $::zts(halo)

# ----------------------------------------------------------------------------
# Reserved top-level tracks
# ----------------------------------------------------------------------------

# Every fifth M7 track over the whole die is left to the GPU's top level. A
# routing blockage the width of a wire covers each one from edge to edge.
set layer [$tech findLayer $::zts(reserved_layer)]
set grid [$block findTrackGrid $layer]
set die [$block getDieArea]
set half_width [expr {[$layer getWidth] / 2}]
set tracks [$grid getGridX]
set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index $::zts(reserved_every)} {
    set x [lindex $tracks $index]
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
        [expr {$x + $half_width}] [$die yMax]
    incr reserved
}
utl::info FLW 921 "Reserved $reserved $::zts(reserved_layer) tracks, one in $::zts(reserved_every)."

# ----------------------------------------------------------------------------
# Starting area
# ----------------------------------------------------------------------------

# Placement starts from this netlist: scan flops swapped in, taps inserted.
# The floorplan and size checks compare its area with the core.
set start_cells 0.0
set start_macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set start_macros [expr {$start_macros + $area}]
    } else {
        set start_cells [expr {$start_cells + $area}]
    }
}
odb::dbDoubleProperty_create $block zts_start_cell_area $start_cells
odb::dbDoubleProperty_create $block zts_start_macro_area $start_macros

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
utl::info FLW 923 [format "Placement starts with cells %.1f um2 and macros %.1f um2 in %.1f um2 of core, %.2f%% utilization." \
    $start_cells $start_macros $core_area [expr {100 * ($start_cells + $start_macros) / $core_area}]]
