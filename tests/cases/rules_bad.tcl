# ----------------------------------------------------------------------------
# rules_bad.tcl - routed zts with one fault for each manufacturability rule
# ----------------------------------------------------------------------------

# Usage: ZTS_DB=final.odb ZTS_BAD=bad.odb openroad -exit tests/cases/rules_bad.tcl
# The rule check must fail on clock_trunks, padding and reserved_tracks for
# the database this writes.

read_db $::env(ZTS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# A trunk net from the clk port, with an M3 wire 20 um from its first load
set trunk [[$block findBTerm clk] getNet]
set load [[lindex [$trunk getITerms] 0] getBBox]
set x [expr {([$load xMin] + [$load xMax]) / 2 + 20 * $dbu}]
set y [expr {([$load yMin] + [$load yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$trunk getWire]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 10 * $dbu}]
$encoder end
puts "rules_bad.tcl: M3 wire on [$trunk getName]"

# A padded cell's right neighbour moved against it
set padded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set count 0
        foreach term [$master getMTerms] { if {[$term getSigType] ni {POWER GROUND}} { incr count } }
        if {[$master getType] eq "CORE" && $count >= 6} { dict set padded [$master getName] 1 }
    }
}
set by_row {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set cell_box [$inst getBBox]
    dict lappend by_row [$cell_box yMin] [list [$cell_box xMin] [$cell_box xMax] $inst]
}
set moved ""
dict for {row cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    for {set i 0} {$i < [llength $cells] - 1} {incr i} {
        lassign [lindex $cells $i] x0 x1 left
        lassign [lindex $cells [expr {$i + 1}]] y0 y1 right
        if {![dict exists $padded [[$left getMaster] getName]] || $y0 - $x1 > 4 * 54} continue
        $right setPlacementStatus PLACED
        $right setLocation $x1 $row
        set moved "[$left getName]|[$right getName]"
        break
    }
    if {$moved ne ""} break
}
puts "rules_bad.tcl: abutted $moved"

# A VDD stripe on the first reserved M7 track
set m7 [$tech findLayer M7]
set track [lindex [[$block findTrackGrid $m7] getGridX] 0]
set half [expr {[$m7 getWidth] / 2}]
set swire [lindex [[$block findNet VDD] getSWires] 0]
set core [$block getCoreArea]
odb::dbSBox_create $swire $m7 [expr {$track - $half}] [$core yMin] [expr {$track + $half}] [expr {[$core yMin] + 5 * $dbu}] STRIPE
puts "rules_bad.tcl: VDD stripe on the M7 track at [expr {double($track) / $dbu}] um"

write_db $::env(ZTS_BAD)
