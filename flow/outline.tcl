# ----------------------------------------------------------------------------
# outline.tcl - die and core of zts
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesized area, and the same with every flop at its scan twin's size
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge size vt]} {
        set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
    }
    set scan_area [expr {$scan_area + $area}]
}

# Die of the RTL freeze
# The outline is held at fixed figures, a 3:2 die on the placement grid whose
# core the netlist that placement starts from (scan flops and taps in) fills
# to 52%, so that a change of synthesis settings can't move it. The
# floorplan check measures that netlist against the core.
set die_width  $::zts(die_width)
set die_height $::zts(die_height)
set margin     $::zts(die_margin)

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]

# Synthesized area, kept in the database
odb::dbDoubleProperty_create $block zts_synth_cell_area $cell_area
odb::dbDoubleProperty_create $block zts_synth_macro_area $macro_area

utl::info FLW 901 [format "Cells %.1f um2 (%.1f um2 with scan flops), macros %.1f um2, core %.1f um2, %.2f%% with scan flops." \
    $cell_area $scan_area $macro_area $core_area [expr {100 * ($scan_area + $macro_area) / $core_area}]]
utl::info FLW 902 "DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
