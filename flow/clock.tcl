# ----------------------------------------------------------------------------
# clock.tcl - memory clocks, constraints and repair of zts after the tree
# ----------------------------------------------------------------------------

# Sourced by ORFS after clock_tree_synthesis, with SKIP_CTS_REPAIR_TIMING set,
# so that the port budgets count from the built tree.

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memory clock pins on the register tree
# ----------------------------------------------------------------------------

# Leaf nets below a root, reached through buffers and inverters, as
# {net driver} pairs of the root's polarity.
proc zts_leaf_nets {root} {
    set leaves {}
    set visit [list [list $root 0]]
    while {[llength $visit]} {
        set visit [lassign $visit entry]
        lassign $entry net inverted
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend visit [list $output [expr {$inverted ^ [string match INV* $master]}]]
                }
            } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set leaf 1
            }
        }
        if {$leaf && !$inverted} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend leaves [list $net [$iterm getInst]] }
            }
        }
    }
    return $leaves
}

set joined 0
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set property [odb::dbStringProperty_find $inst "zts_clock_$pin"]
        if {$property eq "NULL"} continue
        set root [$block findNet [$property getValue]]
        if {$root eq "NULL"} { utl::error FLW 971 "Clock net [$property getValue] of [$inst getName]/$pin is gone." }

        set pin_box [$iterm getBBox]
        set best ""
        set best_distance 0
        foreach leaf [zts_leaf_nets $root] {
            lassign $leaf net driver
            lassign [$driver getLocation] x y
            set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_driver $driver
                set best_distance $distance
            }
        }
        if {$best eq ""} { utl::error FLW 972 "No leaf of [$root getName] for [$inst getName]/$pin." }

        # A memory clock pin loads about as much as 50 register pins, so it
        # gets a buffer of its own beside it, fed from the net that feeds the
        # chosen leaf, which keeps it at the registers' depth.
        set leaf_driver [$best_driver getMaster]
        set parent [[$best_driver findITerm A] getNet]
        if {[string match BUF* [$leaf_driver getName]] && $parent ne "NULL"} {
            $iterm connect $parent
            lappend macro_pins [list [$inst getName]/$pin $pin_box]
        } else {
            $iterm connect $best
        }
        odb::dbProperty_destroy $property
        incr joined
        utl::info FLW 973 [format "%s/%s beside %s, driver %.1f um away." [$inst getName] $pin [$best getName] \
            [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
}
utl::info FLW 974 "Joined $joined memory clock pins to the register tree."

# The buffers go in once the joins are made, since the estimate of the
# parasitics must see the new connections first (EST-0104).
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach entry $macro_pins {
    lassign $entry name pin_box
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $name] \
        -location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]] \
        -buffer_name clock_macro_$count -net_name clock_macro_net_$count
    incr count
}
utl::info FLW 978 "$count memory clock pins on buffers of their own."

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set ::zts_scan_free 1
source $::env(ZTS_ROOT)/constraints/zts_func.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaf slew
# ----------------------------------------------------------------------------

# Sign-off allows 60 ps at clock pins at the typical corner. Leaf drivers
# with a pin over 50 ps at the slow corner take the next size up.
set slew_ps 50.0
set next_size {
    BUFx8_ASAP7_75t_L   BUFx12_ASAP7_75t_L
    BUFx12_ASAP7_75t_L  BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
for {set round 1} {$round <= 3} {incr round} {
    set slow_leaves {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $slew_ps} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        dict set slow_leaves [get_full_name $cell] [get_property [get_property $cell liberty_cell] name]
    }
    set resized 0
    dict for {name master} $slow_leaves {
        if {![dict exists $next_size $master]} continue
        replace_cell [get_cells $name] [dict get $next_size $master]
        incr resized
    }
    utl::info FLW 977 "Leaf slew round $round: [dict size $slow_leaves] drivers over $slew_ps ps, $resized resized."
    if {!$resized} break
    estimate_parasitics -placement
}

# Leaves whose registers lie far apart stay slow however strong the driver,
# mostly small gated and hclk trees built as one cluster.
source [file join [file dirname [info script]] clock_leaves.tcl]
zts_split_slow_leaves $slew_ps 12.0 3 clock_split {estimate_parasitics -placement}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register balance
# ----------------------------------------------------------------------------

# The tree builder clocks the gates on a tree of their own, which leaves many
# gated registers 60 ps or more ahead of the rest. Early leaves get a buffer
# over a few rounds, after the leaf repairs above, which change arrivals.
# Port registers take a narrower window, so that they stay within 25 ps of
# their mean.
zts_balance_leaves 55.0 20.0 20.0 5 clock_balance {estimate_parasitics -placement}

foreach corner {slow fast} {
    report_clock_skew -setup -corner $corner
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold is repaired with the RVT hold buffers, which the platform's *xp*
# pattern bars. With BUFx2 alone, 14,400 cells still left scan hops 24 ps
# short at FF; the HB cells closed them with 9,800 (flow-08 tree database).
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

source $::env(ZTS_ROOT)/flow/padding.tcl
repair_timing_helper
detailed_placement
check_placement
