# ----------------------------------------------------------------------------
# clock_leaves.tcl - splitting of slow clock leaves of zts
# ----------------------------------------------------------------------------

# Registers of a leaf with a clock pin over slew_ps that lie more than
# reach_um from the leaf driver move to a BUFx12 at their centre, over a few
# rounds. Slew is the late slew at the slow corner on the current parasitics,
# which the refresh command renews between rounds.
proc zts_split_slow_leaves {slew_ps reach_um rounds prefix refresh} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    for {set round 1} {$round <= $rounds} {incr round} {
        set slow_nets {}
        foreach pin [all_registers -clock_pins] {
            if {[get_property $pin slew_max] <= $slew_ps} continue
            set net [get_nets -of_objects $pin]
            dict set slow_nets [get_full_name $net] $net
        }
        set split 0
        dict for {name net} $slow_nets {
            set driver [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction == output"]]
            lassign [$driver getAvgXY] found driver_x driver_y
            set far {}
            set sum_x 0
            set sum_y 0
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
                lappend far $pin
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            if {![llength $far]} continue
            set centre [list [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]]
            insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $far -location $centre \
                -buffer_name ${prefix}_${round}_$split -net_name ${prefix}_net_${round}_$split
            incr split
        }
        utl::info FLW 979 "Leaf split round $round: [dict size $slow_nets] leaf nets over $slew_ps ps, $split split."
        if {!$split} break
        eval $refresh
    }
}
