# ----------------------------------------------------------------------------
# check_rules.tcl - manufacturability rules on the routed zts database
# ----------------------------------------------------------------------------

# Usage: ZTS_DB=final.odb openroad -exit scripts/check_rules.tcl
# Prints the violations of each rule and exits 1 on any, or when a rule
# can't be judged.

set trunk_layers   {M6 M7}
set trunk_cuts     {V6}
set pin_reach      1.0
set reserved_layer M7
set reserved_every 5
set pad_min_pins   6
set pad_sites      1
set clock_ports    {clk hclk}

set failures 0
proc result {name count detail} {
    global failures
    if {$count == 0} {
        puts [format "PASS  %-16s 0 violations, %s" $name $detail]
    } else {
        puts [format "FAIL  %-16s %s violations, %s" $name $count $detail]
        incr failures
    }
}

if {![info exists ::env(ZTS_DB)] || ![file exists $::env(ZTS_DB)]} {
    puts "FAIL  database         ZTS_DB names no file"
    exit 1
}
read_db $::env(ZTS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Wire shapes
# ----------------------------------------------------------------------------

# Shapes of a routed net as {layer xMin yMin xMax yMax kind}, kind wire or
# via, decoded from its wire.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    set width 0
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
            continue
        }
        set layer [$decoder getLayer]
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            set half [expr {[$layer getWidth] / 2}]
            if {[llength $previous] && [lindex $previous 2] eq $layer} {
                lassign $previous x0 y0
                lassign $point x1 y1
                lappend shapes [list [$layer getName] [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                    [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] wire]
            }
            set previous [list {*}[lrange $point 0 1] $layer]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            if {![llength $previous]} continue
            lassign $previous x y
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            foreach box [$via getBoxes] {
                set box_layer [$box getTechLayer]
                if {$box_layer eq "NULL"} continue
                lappend shapes [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
            }
            set previous [list $x $y $layer]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            if {![llength $previous]} continue
            lassign $previous x y
            # The decoder's patch offsets can't be read from Tcl in this
            # OpenROAD (getRect takes output references), so a patch is
            # taken at the point that it is attached to, on its layer.
            lappend shapes [list [$layer getName] $x $y $x $y patch]
        }
    }
    return $shapes
}

# ----------------------------------------------------------------------------
# Rule 1: clock trunks on M6 and M7
# ----------------------------------------------------------------------------

# The clock network is traced from the clock ports through buffers, inverters
# and clock gates. A trunk net drives only such cells; a net that reaches a
# flop or a memory is a leaf.
proc tree_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]}]
}

set trunks {}
set leaves 0
set visit {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        result clock_trunks 1 "no clock port $port"
        continue
    }
    lappend visit [$bterm getNet]
}
# A net that drives nothing leads to no flop, so it is no trunk; such nets
# are counted and named in the result.
set seen {}
set unloaded {}
while {[llength $visit]} {
    set visit [lassign $visit net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {![tree_cell $inst] || [[$iterm getMTerm] getName] ni {A CLK}} {
            set leaf 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend visit [$output getNet] }
        }
    }
    if {!$loads && ![llength [$net getBTerms]]} {
        lappend unloaded [$net getName]
    } elseif {$leaf} {
        incr leaves
    } else {
        lappend trunks $net
    }
}

# The V6 cuts join the two trunk layers. Other shapes below M6 count as a
# pin's via stack when they lie within pin_reach of one of the net's pins.
set reach [expr {round($pin_reach * $dbu)}]
set off_layer 0
set off_nets {}
set unrouted {}
set trunk_shapes 0
foreach net $trunks {
    set shapes [wire_shapes $net]
    if {![llength $shapes]} { lappend unrouted [$net getName]; continue }
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { lappend pins $box } }
    }
    set bad 0
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1 kind
        incr trunk_shapes
        if {$layer in $trunk_layers || $layer in $trunk_cuts} continue
        set near 0
        foreach pin $pins {
            if {$x0 < [$pin xMax] + $reach && $x1 > [$pin xMin] - $reach &&
                $y0 < [$pin yMax] + $reach && $y1 > [$pin yMin] - $reach} { set near 1; break }
        }
        if {!$near} { incr bad }
    }
    if {$bad} {
        incr off_layer $bad
        lappend off_nets [$net getName]
    }
}
if {![llength $trunks] || !$leaves} {
    result clock_trunks 1 "found [llength $trunks] trunk and $leaves leaf nets, so the tree can't be judged"
} elseif {[llength $unrouted]} {
    result clock_trunks [llength $unrouted] "trunk nets without wires, first [lindex $unrouted 0]"
} else {
    set spare [expr {[llength $unloaded] ? ", [llength $unloaded] clock nets driving nothing, first [lindex $unloaded 0]" : ""}]
    result clock_trunks $off_layer [expr {$off_layer ? "shapes off [join $trunk_layers { and }] on [llength $off_nets] nets, first [lindex $off_nets 0]$spare" : \
        "[llength $trunks] trunk nets ($trunk_shapes shapes) on [join $trunk_layers { and }] beside $leaves leaf nets$spare"}]
}

# ----------------------------------------------------------------------------
# Rule 2: padding of cells with six or more signal pins
# ----------------------------------------------------------------------------

set site_width 0
foreach row [$block getRows] { set site_width [[$row getSite] getWidth]; break }
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} continue
        set count 0
        foreach term [$master getMTerms] { if {[$term getSigType] ni {POWER GROUND}} { incr count } }
        if {$count >= $pad_min_pins} { dict set padded_masters [$master getName] 1 }
    }
}

# Fill and decap cells hold no logic and may take a padding site.
set by_row {}
set padded_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set padded [dict exists $padded_masters [$master getName]]
    if {$padded} { incr padded_cells }
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $padded [$inst getName]]
}
set tight {}
set gap_needed [expr {$pad_sites * $site_width}]
dict for {y cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells [expr {$i - 1}]] left_x0 left_x1 left_padded left_name
        lassign [lindex $cells $i] right_x0 right_x1 right_padded right_name
        if {($left_padded || $right_padded) && $right_x0 - $left_x1 < $gap_needed} {
            lappend tight "$left_name|$right_name"
        }
    }
}
if {!$site_width || !$padded_cells} {
    result padding 1 "no rows or no padded cells, so padding can't be judged"
} else {
    result padding [llength $tight] [expr {[llength $tight] ? "first [lindex $tight 0]" : \
        "$padded_cells cells of [dict size $padded_masters] masters keep $pad_sites site each side"}]
}

# ----------------------------------------------------------------------------
# Rule 3: no block shape on a reserved M7 track
# ----------------------------------------------------------------------------

set layer [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set half [expr {[$layer getWidth] / 2}]
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
    set x [lindex $tracks $index]
    lappend reserved [list [expr {$x - $half}] [expr {$x + $half}]]
}
set starts {}
foreach span $reserved { lappend starts [lindex $span 0] }

# A box hits a track if it overlaps the track's wire width.
proc hits_track {x0 x1} {
    set index [lsearch -integer -bisect $::starts $x1]
    for {} {$index >= 0} {incr index -1} {
        lassign [lindex $::reserved $index] low high
        if {$high <= $x0} { return 0 }
        if {$low < $x1} { return 1 }
    }
    return 0
}

set hits 0
set hit_nets {}
set m7_shapes 0
foreach net [$block getNets] {
    set on_net 0
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    if {[$sbox getTechLayer] ne $layer} continue
                    incr m7_shapes
                    if {[hits_track [$sbox xMin] [$sbox xMax]]} { incr on_net }
                    continue
                }
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lassign [$sbox getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne $layer} continue
                    incr m7_shapes
                    if {[hits_track [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]} { incr on_net }
                }
            }
        }
    } else {
        foreach shape [wire_shapes $net] {
            lassign $shape name x0 y0 x1 y1 kind
            if {$name ne $reserved_layer} continue
            incr m7_shapes
            if {[hits_track $x0 $x1]} { incr on_net }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer && [hits_track [$box xMin] [$box xMax]]} { incr on_net }
            }
        }
    }
    if {$on_net} {
        incr hits $on_net
        lappend hit_nets [$net getName]
    }
}

# Macro pins and obstructions on M7
set macro_hits 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set transform [$inst getTransform]
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] ne $layer} continue
        set rect [$obstruction getBox]
        $transform apply $rect
        if {[hits_track [$rect xMin] [$rect xMax]]} { incr macro_hits }
    }
}
incr hits $macro_hits

if {![llength $reserved] || !$m7_shapes} {
    result reserved_tracks 1 "[llength $reserved] reserved tracks and $m7_shapes $reserved_layer shapes, so the rule can't be judged"
} else {
    result reserved_tracks $hits [expr {$hits ? "on [llength $hit_nets] nets and $macro_hits macro shapes, first [lindex $hit_nets 0]" : \
        "$m7_shapes $reserved_layer shapes clear of [llength $reserved] reserved tracks"}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "RULE CHECK FAILED: $failures"
    exit 1
}
puts "RULE CHECK PASSED"
exit 0
