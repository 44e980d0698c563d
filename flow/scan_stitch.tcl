# ----------------------------------------------------------------------------
# scan_stitch.tcl - scan chains of zts stitched by location
# ----------------------------------------------------------------------------

# Sourced after global placement. Chains 0 to 7 take the flops of clk and
# chain 8 those of hclk. SDFH has only QN, so every stage inverts.

source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------

# The clock pin is traced back through buffers, inverters and clock gates to
# the port that drives it.
proc zts_clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Synchronizer flops go to the head of their chain, each first stage right
# ahead of its second, so that no chain ends on a first stage.
proc zts_sync_rank {name} {
    if {![regexp {(^|\.)u_[^.]*sync[^.]*\.(first|second)_stage} $name -> _ stage]} { return "" }
    return [expr {$stage eq "first" ? 0 : 1}]
}

set flops(clk) {}
set flops(hclk) {}
set syncs(clk) {}
set syncs(hclk) {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set source [zts_clock_source [$inst findITerm CLK]]
    if {$source ni {clk hclk}} {
        utl::error FLW 960 "[$inst getName] is clocked from '$source', not clk or hclk."
    }
    set name [$inst getName]
    set rank [zts_sync_rank $name]
    if {$rank ne ""} {
        regsub {\.(first|second)_stage.*$} $name {} group
        lappend syncs($source) [list $group $rank $inst]
        continue
    }
    set box [$inst getBBox]
    lappend flops($source) [list [$box xMin] [$box yMin] $inst]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Flops are visited in a serpentine over horizontal bands of the core, so
# neighbours in a chain are neighbours on the die.
set band [expr {round(10.0 * $dbu)}]
proc zts_serpentine {items band} {
    set by_band {}
    foreach item $items {
        dict lappend by_band [expr {[lindex $item 1] / $band}] $item
    }
    set ordered {}
    set forward 1
    foreach key [lsort -integer [dict keys $by_band]] {
        set row [lsort -integer -index 0 [dict get $by_band $key]]
        if {!$forward} { set row [lreverse $row] }
        foreach item $row { lappend ordered [lindex $item 2] }
        set forward [expr {!$forward}]
    }
    return $ordered
}

proc zts_sync_order {entries} {
    set ordered {}
    foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $entries]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Chains within a clock are cut to lengths that differ by one flop at most.
proc zts_cut {insts count} {
    set total [llength $insts]
    set chains {}
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {($total * ($index + 1)) / $count}]
        lappend chains [lrange $insts $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

set chains {}
foreach {clock first count} {clk 0 8 hclk 8 1} {
    set ordered [concat [zts_sync_order $syncs($clock)] [zts_serpentine $flops($clock) $band]]
    set cut [zts_cut $ordered $count]
    for {set index 0} {$index < $count} {incr index} {
        dict set chains [expr {$first + $index}] [lindex $cut $index]
    }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

set ::zts_port_buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
proc zts_port_buffer {bterm name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::zts_port_buffer_master $name]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$::zts_port_buffer_master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$::zts_port_buffer_master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set stitched 0
dict for {index insts} $chains {
    if {![llength $insts]} { utl::error FLW 961 "Scan chain $index holds no flop." }

    # scan_in through its own buffer to the first flop
    set input [$block findBTerm "scan_in\[$index\]"]
    set input_net [$input getNet]
    set buffer [zts_port_buffer $input "scan_in_buffer_$index"]
    [$buffer findITerm A] connect $input_net
    set previous [odb::dbNet_create $block "scan_in_${index}_buffered"]
    [$buffer findITerm Y] connect $previous

    foreach inst $insts {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        incr stitched
    }

    # The RTL ties scan_out low. The tie cell goes and a buffer from the
    # last flop takes its place.
    set output [$block findBTerm "scan_out\[$index\]"]
    set output_net [$output getNet]
    foreach iterm [$output_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set tie [$iterm getInst]
        if {![string match TIELO* [[$tie getMaster] getName]]} {
            utl::error FLW 962 "scan_out\[$index\] is driven by [$tie getName], not a tie cell."
        }
        $iterm disconnect
        set loads 0
        foreach other [$tie getITerms] { if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} { incr loads } }
        if {!$loads} { odb::dbInst_destroy $tie }
    }
    set buffer [zts_port_buffer $output "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net

    set last [lindex $insts end]
    utl::info FLW 963 [format "Scan chain %d: %5d flops, %s to %s." $index [llength $insts] \
        [[lindex $insts 0] getName] [$last getName]]
}

# Every scan flop must sit in exactly one chain.
set total 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr total }
}
if {$stitched != $total} { utl::error FLW 964 "Stitched $stitched of $total scan flops." }
utl::info FLW 965 "Stitched $stitched scan flops into [dict size $chains] chains."

global_connect
