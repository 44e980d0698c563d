# ----------------------------------------------------------------------------
# outline.tcl - die and core of zts from the synthesized area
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

# Core at the starting utilization, 3:2 and wider than tall
set site [zts_site]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set core_area [expr {($cell_area + $macro_area) / $::zts(utilization)}]
set core_height [expr {sqrt($core_area / $::zts(aspect))}]
set core_width  [expr {$core_height * $::zts(aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]

set margin $::zts(die_margin)
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Kept in the database for the floorplan check
odb::dbDoubleProperty_create $block zts_synth_cell_area $cell_area
odb::dbDoubleProperty_create $block zts_synth_macro_area $macro_area

utl::info FLW 901 [format "Cells %.1f um2, macros %.1f um2, core %.2f x %.2f um at %.0f%%." \
    $cell_area $macro_area $core_width $core_height [expr {100 * $::zts(utilization)}]]
utl::info FLW 902 "DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
