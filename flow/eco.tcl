# ----------------------------------------------------------------------------
# eco.tcl - timing repair round on the routed zts database
# ----------------------------------------------------------------------------

# Usage: ZTS_DB=routed.odb ZTS_ECO_GRT_DB=eco_grt.odb ZTS_ECO_ROUND=1|2
#        openroad -exit flow/eco.tcl
# then trunk_route.py and eco_route.tcl route the changed nets.
# Only new and resized cells move, and only their nets are routed again.
# The second round runs on the first round's routed result with its own
# sign-off extraction. The buffers of the first round's slew and hold
# repairs drive nets that the extraction it read did not cover, so their
# delay is known only once routed: in flow-13 one such net cost 49 ps.
# The second round repairs by sizing on the routed truth, and leaves the
# clock tree alone.

source [file join [file dirname [info script]] setup.tcl]

set eco_round [expr {[info exists ::env(ZTS_ECO_ROUND)] ? $::env(ZTS_ECO_ROUND) : 1}]
if {$eco_round ni {1 2}} { utl::error FLW 984 "ZTS_ECO_ROUND must be 1 or 2, not $eco_round." }

zts_read_corners
read_db $::env(ZTS_DB)
set block [ord::get_db_block]

# The flow's cell choice, with the RVT hold buffers as in the tree stage
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
# Setup and slew are repaired with scan_en held at 0 as in function, since
# the clock gates' enable checks apply only then. Hold follows with scan_en
# free, so that the shift paths are repaired as well.
set ::clock_tree_built 1
set ::zts_scan_free 0
source [file join [file dirname [info script]] parasitics.tcl]
# The layers and derates of the global route, which the incremental route
# must repeat (GRT-0116 with the stock derates on M6 and M7).
source [file join [file dirname [info script]] route.tcl]
# The repair reads the sign-off extraction of the routed database, one file
# a corner. The flow's own extraction read setup 130 ps better on the
# clock-gate enables.
foreach {corner name} {slow SS fast FF} {
    set spef $::env(ZTS_SPEF_DIR)/$name.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
}
# The port budgets take as reference the register nearest the mean clock
# arrival when the constraints are read, so they are read once the
# extraction is: read before it, the input delays of dt_token_ready stood
# on a register clocked 6.2 ps later at FF than the one sign-off chose,
# and the round read 6.4 ps of hold where sign-off read 0.25 ps (flow-14).
source $::env(ZTS_ROOT)/constraints/zts_func.sdc

# Worst setup and hold slack over both corners, in ps.
proc zts_slack {kind} {
    set worst ""
    foreach corner {slow fast} {
        set delay [expr {$kind eq "hold" ? "min" : "max"}]
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

utl::info FLW 991 [format "Routed: setup %.1f ps, hold %.1f ps." [zts_slack setup] [zts_slack hold]]

# ----------------------------------------------------------------------------
# Freeze placement
# ----------------------------------------------------------------------------

# Tree buffers are FIRM, so every movable cell is locked and given its own
# status back after legalization.
remove_fillers
set before {}
set held {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
        $inst setPlacementStatus LOCKED
        lappend held [list [$inst getName] $status]
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

# Leaf buffers that the tree stage's leaf split left without registers go
# (57 in flow-11), and the nets that fed them are routed again.
set freed_inputs {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
    lappend freed_inputs $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
utl::info FLW 987 "Removed [llength $freed_inputs] clock buffers that drive nothing."

# Clock leaves over 55 ps at SS are split once more, and early leaves are
# delayed once more, ahead of the hold repair that their new arrivals need.
# Sign-off allows 60 ps at the typical corner. The balance window is wider
# than the tree stage's 55 ps, so that only leaves that would break the
# 80 ps skew limit move: at 55 ps on the flow-08 layout, 1,322 leaf nets
# would have been routed again.
source [file join [file dirname [info script]] clock_leaves.tcl]
if {$eco_round == 1} {
    # The split moves a leaf's buffer to the centre of the registers it
    # keeps (clock_leaves.tcl), which the round's locked cells do not allow,
    # so the buffers get their own status back for it. The round keeps the
    # tree where it stands, as before that move: a moved buffer goes back
    # and all are locked again.
    set clock_buffers {}
    foreach entry $held {
        lassign $entry name status
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
        $inst setPlacementStatus $status
        lappend clock_buffers [list $inst [$inst getLocation]]
    }
    zts_split_slow_leaves 55.0 12.0 1 eco_clock_split {}
    set kept 0
    foreach entry $clock_buffers {
        lassign $entry inst location
        if {[$inst getLocation] ne $location} {
            $inst setLocation {*}$location
            incr kept
        }
        $inst setPlacementStatus LOCKED
    }
    utl::info FLW 976 "Put $kept split leaf buffers back where they stood."
    zts_balance_leaves 70.0 20.0 20.0 1 eco_clock_balance {}
}

# Slew and capacitance are repaired with scan_en and test_mode free, since
# a net held constant by case analysis carries no slew. test_mode, held in
# every mode, reached 379 ps on its 26 loads in flow-11. The margin covers
# the routing of the repaired nets.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Routing the changed nets again cost 14 ps of setup in flow-08, so setup
# is repaired with a margin over that. Only sizes and threshold voltages
# change: a buffer, a clone or a pin swap makes or rewires nets that the
# sign-off extraction read above does not cover, and the timer then sees
# them without wires. In flow-12 one clone and twelve pin swaps read +25 ps
# here and -57 ps at sign-off.
repair_timing -setup -setup_margin 25 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
utl::info FLW 994 [format "After setup repair: setup %.1f ps." [zts_slack setup]]

# Endpoints under 10 ps of hold at FF get a buffer of their own (BUFx2,
# about 13 ps at FF and 30 ps at SS) ahead of the pin where setup at SS has
# 40 ps for it, before repair_timing: the first round does so on port
# paths, the second on every path. In flow-14 the worst hold at FF was
# 0.25 ps on dt_token_ready to u_release.out0[24] (+56 ps of setup at SS);
# left to repair_timing with the port reference read after the extraction, that
# path got an HB4xp67 and setup went to -1.7 ps. A top level that times the
# block flat reads hold inside a block a few ps worse than the block alone.
proc zts_hold_margin {round ports_only} {
    # A search frees the paths of the search before, so the endpoint pins
    # are read first.
    set candidates {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max 10 \
            -group_path_count 200 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        if {$ports_only && ![get_property [get_property $path startpoint] is_port]} continue
        lappend candidates $pin [get_property $path slack]
    }
    set pins {}
    foreach {pin hold} $candidates {
        set setup ""
        foreach late [find_timing_paths -to $pin -path_delay max -corner slow] {
            set setup [get_property $late slack]
        }
        if {$setup eq "" || $setup < 40} continue
        dict set pins [get_full_name $pin] [list $pin $hold $setup]
    }
    set count 0
    dict for {name entry} $pins {
        lassign $entry pin hold setup
        utl::info FLW 996 [format "Hold margin at %s: hold %.1f ps at FF, setup %.1f ps at SS." \
            $name $hold $setup]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
            -buffer_name eco${round}_hold_margin_$count -net_name eco${round}_hold_margin_net_$count
        incr count
    }
    utl::info FLW 993 "Hold margin: $count buffers ahead of register pins under 10 ps at FF."
}

# The routed layout of flow-11 read +1.0 ps of hold at worst on sign-off's
# extraction. At a 20 ps margin this round added 4,671 hold buffers, and
# routing them again cost 70 ps of setup; at 5 ps, two port paths ended
# 0.28 ps short at FF once routed (flow-12), so the first round repairs hold
# to 10 ps. The second round repairs only what misses: in flow-13, raising
# +5.6 ps of hold to 10 ps there took 28 ps of setup, since with scan_en
# free the shift paths to scan-enable pins already miss setup at the core
# period and the repair then guards setup no better than that.
unset_case_analysis [get_ports scan_en]
zts_hold_margin $eco_round [expr {$eco_round == 1}]
set hold_margin [expr {$eco_round == 1 ? 10 : 0}]
repair_timing -hold -hold_margin $hold_margin

# repair_timing leaves a few hold endpoints where a buffer at the driver
# would cost setup elsewhere (RSZ-0064). Each gets a buffer of its own
# ahead of the pin, over a few rounds.
set hold_cell HB1xp67_ASAP7_75t_R
for {set round 1} {$round <= 4} {incr round} {
    set pins {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                -group_path_count 5000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port]} continue
            dict set pins [get_full_name $pin] $pin
        }
    }
    if {![dict size $pins]} break
    set count 0
    dict for {name pin} $pins {
        insert_buffer -buffer_cell $hold_cell -load_pins $pin \
            -buffer_name eco${eco_round}_hold_${round}_$count -net_name eco${eco_round}_hold_net_${round}_$count
        incr count
    }
    utl::info FLW 992 "Hold round $round: $count buffers ahead of register pins."
}

# Setup is read in function mode again, with scan_en held, since the
# enables of the clock gates are timed at the core period only there.
set hold_after [zts_slack hold]
set_case_analysis 0 [get_ports scan_en]
utl::info FLW 995 [format "After hold repair: setup %.1f ps, hold %.1f ps." [zts_slack setup] $hold_after]

# Resized cells grow where they stand, so they are freed for legalization.
# Cells are looked up by name, since removed cells' handles are reused.
foreach entry $held {
    lassign $entry name status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
foreach entry $held {
    lassign $entry name status
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}
check_placement

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------

# Nets of new and resized cells lose their wires, since the router keeps
# wires that no longer reach a pin.
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net $freed_inputs { dict set touched [$net getName] $net }
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 990 "$changed new, resized or moved cells, [dict size $touched] nets to route again."

# A few repaired nets may cross full edges of the routed design, which the
# detailed router then settles. Trunk nets routed again are held to M6 and
# M7 as in the global route stage.
global_route -end_incremental -allow_congestion
source [file join [file dirname [info script]] trunk_guides.tcl]
set rerouted_trunks {}
foreach net [zts_trunk_nets] {
    if {[$net getWire] eq "NULL"} { lappend rerouted_trunks $net }
}
zts_lift_trunk_guides $rerouted_trunks

# The trunk nets are routed alone and held before the other nets are
# routed again (trunk_route.py, then eco_route.tcl).
write_db $::env(ZTS_ECO_GRT_DB)
