# ----------------------------------------------------------------------------
# outline.tcl - die and core of zts
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Die of the RTL freeze
# The outline is held at the figures of the frozen RTL's first full pass
# (52% starting utilization, 3:2), so that a change of synthesis settings
# during closure can't move it. The floorplan check still compares the
# starting utilization with 52%.
set die_width  $::zts(die_width)
set die_height $::zts(die_height)
set margin     $::zts(die_margin)

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]

# Kept in the database for the floorplan check
odb::dbDoubleProperty_create $block zts_synth_cell_area $cell_area
odb::dbDoubleProperty_create $block zts_synth_macro_area $macro_area

utl::info FLW 901 [format "Cells %.1f um2, macros %.1f um2, core %.1f um2, starting utilization %.1f%%." \
    $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
utl::info FLW 902 "DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
