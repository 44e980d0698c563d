# ----------------------------------------------------------------------------
# readback_abstract.tcl - pins and obstructions of a LEF or of the layout
# ----------------------------------------------------------------------------

# Usage: ZTS_LEF=zts.lef ZTS_DUMP=lef.txt openroad -exit scripts/readback_abstract.tcl
#        ZTS_DB=final.odb ZTS_DUMP=db.txt openroad -exit scripts/readback_abstract.tcl
# The LEF is read with the platform's technology LEF alone, in a session of
# its own. readback_abstract.py compares the two dumps.

set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(ZTS_DUMP)]} { puts "ERROR  ZTS_DUMP is not set"; exit 1 }
set dump [open $::env(ZTS_DUMP) w]

proc um {value} { return [format %.4f [expr {$value / $::dbu}]] }
proc rect {box {x0 0} {y0 0}} {
    return "[um [expr {[$box xMin] - $x0}]] [um [expr {[$box yMin] - $y0}]] [um [expr {[$box xMax] - $x0}]] [um [expr {[$box yMax] - $y0}]]"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {[info exists ::env(ZTS_LEF)]} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    read_lef $::env(ZTS_LEF)
    set master ""
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findMaster zts]
        if {$found ne "NULL"} { set master $found }
    }
    if {$master eq ""} { puts "ERROR  no macro zts in $::env(ZTS_LEF)"; exit 1 }
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    puts $dump "size [um [$master getWidth]] [um [$master getHeight]]"
    foreach term [$master getMTerms] {
        foreach mpin [$term getMPins] {
            foreach box [$mpin getGeometry] {
                puts $dump "pin [$term getName] [$term getIoType] [$term getSigType] [[$box getTechLayer] getName] [rect $box]"
            }
        }
    }
    foreach box [$master getObstructions] {
        puts $dump "obs [[$box getTechLayer] getName] [rect $box]"
    }
    close $dump
    puts "[llength [$master getMTerms]] pins and [llength [$master getObstructions]] obstructions of $::env(ZTS_LEF)"
    exit 0
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if {![info exists ::env(ZTS_DB)]} { puts "ERROR  neither ZTS_LEF nor ZTS_DB is set"; exit 1 }
source $root/scripts/handoff_common.tcl
read_db $::env(ZTS_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
puts $dump "size [um [$die dx]] [um [$die dy]]"

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $dump "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] [rect $box $x0 $y0]"
        }
    }
}

# Supply shapes on M8, vias' landings included
set m8 [[ord::get_db_tech] findLayer M8]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                if {[$sbox getTechLayer] eq $m8} { puts $dump "grid M8 [rect $sbox $x0 $y0]" }
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne $m8} continue
                puts $dump "grid M8 [um [expr {$x + [$box xMin] - $x0}]] [um [expr {$y + [$box yMin] - $y0}]] [um [expr {$x + [$box xMax] - $x0}]] [um [expr {$y + [$box yMax] - $y0}]]"
            }
        }
    }
}

lassign [handoff_reserved_tracks $root/scripts/check_rules.tcl] layer tracks reserved
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
foreach x $reserved {
    puts $dump "reserved [$layer getName] [um [expr {$x - $x0}]] [um [$layer getWidth]] [um $pitch]"
}
close $dump
puts "[llength [$block getBTerms]] ports and [llength $reserved] reserved [$layer getName] tracks of $::env(ZTS_DB)"
exit 0
