# ----------------------------------------------------------------------------
# clock_leaves.tcl - splitting and balancing of zts clock leaves
# ----------------------------------------------------------------------------

# Registers of a leaf with a clock pin over slew_ps that lie more than
# reach_um from the leaf driver move to BUFx12s of their own, one for each
# group of such registers within twice that reach, over a few rounds. Where
# the leaf driver is a buffer, the new buffer is fed from the buffer's input
# net, so that the moved registers keep the leaf's depth, and the buffer
# moves to the centre of the registers it keeps. Slew is the late
# slew at the slow corner on the current parasitics, which the refresh
# command renews between rounds.
proc zts_split_slow_leaves {slew_ps reach_um rounds prefix refresh} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    set split 0
    set moved 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set slow_nets {}
        foreach pin [all_registers -clock_pins] {
            if {[get_property $pin slew_max] <= $slew_ps} continue
            set net [get_nets -of_objects $pin]
            dict set slow_nets [get_full_name $net] $net
        }
        set round_split 0
        dict for {name net} $slow_nets {
            set driver_pin [get_pins -of_objects $net -filter "direction == output"]
            if {![llength $driver_pin]} continue
            set driver [sta::sta_to_db_pin $driver_pin]
            lassign [$driver getAvgXY] found driver_x driver_y
            set far {}
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
                lappend far [list $x $y $pin]
            }
            if {![llength $far]} continue

            set driver_inst [$driver getInst]
            set parent ""
            if {[string match BUF* [[$driver_inst getMaster] getName]]} {
                set parent [[$driver_inst findITerm A] getNet]
                if {$parent eq "NULL"} { set parent "" }
            }

            foreach group [zts_pin_groups $far [expr {2 * $reach}]] {
                set sum_x 0
                set sum_y 0
                set pins {}
                foreach entry $group {
                    lassign $entry x y pin
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    lappend pins $pin
                }
                set count [llength $group]
                set centre [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
                insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location $centre \
                    -buffer_name ${prefix}_${round}_$round_split -net_name ${prefix}_net_${round}_$round_split
                # insert_buffer makes the names unique, so the new buffer is
                # found as the driver of the moved registers.
                if {$parent ne ""} {
                    foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
                        if {![$iterm isOutputSignal]} continue
                        set input [[$iterm getInst] findITerm A]
                        $input disconnect
                        $input connect $parent
                    }
                }
                incr round_split
            }

            # The buffer keeps the registers within reach and moves to their
            # centre. Left where the tree put it, at a branch point that may
            # lie over a memory, the legalizer lines such buffers up along
            # the memory's edge: in flow-20, 64 release-table leaves stood in
            # one column 1.6 um wide east of a tag bank, and their trunks
            # competed for the few M7 tracks over it.
            if {$parent ne ""} {
                set sum_x 0
                set sum_y 0
                set count 0
                foreach iterm [[$driver getNet] getITerms] {
                    if {![$iterm isInputSignal]} continue
                    lassign [$iterm getAvgXY] found x y
                    if {!$found} continue
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
                if {$count} {
                    set box [$driver_inst getBBox]
                    $driver_inst setLocation \
                        [expr {round($sum_x / double($count) - [$box getDX] / 2.0)}] \
                        [expr {round($sum_y / double($count) - [$box getDY] / 2.0)}]
                    $driver_inst setPlacementStatus PLACED
                    incr moved
                }
            }
        }
        utl::info FLW 979 "Leaf split round $round: [dict size $slow_nets] leaf nets over $slew_ps ps, $round_split buffers, $moved leaf buffers moved so far."
        incr split $round_split
        if {!$round_split} break
        eval $refresh
    }
    return $split
}

# Groups of {x y pin} entries, each within reach of its first, farthest
# entries first.
proc zts_pin_groups {entries reach} {
    set groups {}
    set left [lsort -real -decreasing -index 0 $entries]
    while {[llength $left]} {
        lassign [lindex $left 0] seed_x seed_y
        set group {}
        set rest {}
        foreach entry $left {
            lassign $entry x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
                lappend group $entry
            } else {
                lappend rest $entry
            }
        }
        lappend groups $group
        set left $rest
    }
    return $groups
}

# Register clock pins of the port paths of the rast_, dt_ and l2_ interfaces.
proc zts_port_clock_pins {} {
    set port_pins {}
    foreach prefix {rast_ dt_ l2_} {
        foreach path [find_timing_paths -from [get_ports ${prefix}* -filter "direction == input"] \
                -group_path_count 100000 -endpoint_path_count 1] {
            regsub {/[^/]+$} [get_full_name [get_property $path endpoint]] {} register
            dict set port_pins $register/CLK 1
        }
        foreach path [find_timing_paths -to [get_ports ${prefix}* -filter "direction == output"] \
                -group_path_count 100000 -endpoint_path_count 4] {
            regsub {/[^/]+$} [get_full_name [get_property $path startpoint]] {} register
            dict set port_pins $register/CLK 1
        }
    }
    return $port_pins
}

# A leaf net of clk whose earliest register is more than window_ps ahead of
# the latest register of the first round gets a buffer, unless that would
# take its own latest register past that mark. Leaves of port registers take
# port_window_ps. Latency is the late arrival at the slow corner.
proc zts_balance_leaves {window_ps port_window_ps buffer_ps rounds prefix refresh} {
    set port_pins [zts_port_clock_pins]
    set ceiling ""
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set earliest {}
        set latest {}
        set port_earliest {}
        set nets {}
        foreach pin [all_registers -clock_pins -clock clk] {
            set arrival [get_property $pin arrival_max_rise]
            set net [get_nets -of_objects $pin]
            set name [get_full_name $net]
            dict set nets $name $net
            if {![dict exists $earliest $name] || $arrival < [dict get $earliest $name]} { dict set earliest $name $arrival }
            if {![dict exists $latest $name] || $arrival > [dict get $latest $name]} { dict set latest $name $arrival }
            if {[dict exists $port_pins [get_full_name $pin]] &&
                (![dict exists $port_earliest $name] || $arrival < [dict get $port_earliest $name])} {
                dict set port_earliest $name $arrival
            }
        }
        if {$ceiling eq ""} { set ceiling [tcl::mathfunc::max {*}[dict values $latest]] }

        set delayed 0
        dict for {name arrival} $earliest {
            if {[dict get $latest $name] + $buffer_ps > $ceiling} continue
            set early [expr {$arrival < $ceiling - $window_ps}]
            if {[dict exists $port_earliest $name] && [dict get $port_earliest $name] < $ceiling - $port_window_ps} { set early 1 }
            if {!$early} continue
            insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [dict get $nets $name] \
                -buffer_name ${prefix}_${round}_$delayed -net_name ${prefix}_net_${round}_$delayed
            incr delayed
        }
        utl::info FLW 975 [format "Balance round %d: registers up to %.1f ps, %d leaf nets delayed." $round $ceiling $delayed]
        incr total $delayed
        if {!$delayed} break
        eval $refresh
    }
    return $total
}
