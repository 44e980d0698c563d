# ----------------------------------------------------------------------------
# floorplan_dump.tcl - instance boxes by unit for the floorplan picture
# ----------------------------------------------------------------------------

# Usage: ZTS_DB=X.odb ZTS_OUT=boxes.txt openroad -exit scripts/floorplan_dump.tcl

read_db $::env(ZTS_DB)
set block [ord::get_db_block]
set scale [$block getDefUnits]
set out [open $::env(ZTS_OUT) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]"

# One line a placed instance: unit, then its box in um
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match "TAPCELL*" [$master getName]]} {
        continue
    }
    set name [$inst getName]
    if {[$master isBlock]} {
        set unit macro
    } elseif {[regexp {^(u_[a-z]+[0-9]?)[./]} $name -> top]} {
        set unit $top
    } else {
        set unit other
    }
    set box [$inst getBBox]
    puts $out "$unit [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]"
}
close $out
