# ----------------------------------------------------------------------------
# handoff_timing.tcl - Liberty timing model of zts at one corner
# ----------------------------------------------------------------------------

# Usage: ZTS_DB=final.odb ZTS_SPEF=SS.spef ZTS_CORNER=SS ZTS_OUT=zts_SS.lib
#        openroad -exit scripts/handoff_timing.tcl
# One corner a session: with several corners loaded, the fast view takes the
# slow clock-to-output.

set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {ZTS_DB ZTS_SPEF ZTS_CORNER ZTS_OUT} {
    if {![info exists ::env($name)]} { puts "ERROR  $name is not set"; exit 1 }
}
set corner $::env(ZTS_CORNER)
if {$corner ni {SS TT FF}} { puts "ERROR  no corner $corner"; exit 1 }

source $root/scripts/handoff_common.tcl
suppress_message STA 1212
handoff_read_libs $corner
read_db $::env(ZTS_DB)
read_spef $::env(ZTS_SPEF)

set ::clock_tree_built 1
source $root/constraints/zts_views.sdc

# A loaded net without parasitics would enter the model as an ideal wire.
lassign [handoff_unannotated_loads] unannotated loaded
if {[llength $loaded]} { puts "ERROR  [llength $loaded] loaded nets without parasitics, first [lindex $loaded 0]"; exit 1 }
puts [format "corner %s, setup_wns %.2f ps, hold_wns %.2f ps, %d unannotated drivers without loads" \
    $corner [sta::worst_slack -max] [sta::worst_slack -min] $unannotated]

write_timing_model -library_name zts_$corner -cell_name zts $::env(ZTS_OUT)
puts "model written to $::env(ZTS_OUT)"

# ----------------------------------------------------------------------------
# Clock-to-output tables at the top's load
# ----------------------------------------------------------------------------

# The writer times each output with the block's own port net, then adds the
# driver cell's delay from that net's capacitance (the pin capacitance of the
# model) to each table index. The wire between the driver and the port pin
# sees none of the top's load: a top that loads l2_req_valid with 10 fF read
# it 3.3 ps early at SS in release run flow-19, and the error grows with the
# load. Here each output is timed again with the top's load on its pin, one
# table index a round: at index C, the load is C less the pin capacitance.
# Indices under the pin capacitance stand for no load that a top can give and
# keep the writer's values. handoff_liberty.py puts the figures into the view.
# The session's port loads can't be changed once the delays are found (the
# port net then loses its parasitics), so every round reads the extraction
# again with its loads set.

proc handoff_output_tables {lib_path} {
    set input [open $lib_path]
    set text [read $input]
    close $input
    # Output pins of the model with their capacitance and their timing groups
    set pins {}
    set start 0
    while {[regexp -start $start -indices {\n\s*pin\("([^"]+)"\) \{\s*direction : (\w+);\s*capacitance : ([0-9.]+);} \
                $text whole name direction cap]} {
        set start [lindex $whole 1]
        if {[string range $text {*}$direction] ne "output"} continue
        set next [string first "\n    pin(" $text $start]
        set bus_end [string first "\n    bus(" $text $start]
        foreach end [list $next $bus_end] { if {$end >= 0 && ($next < 0 || $end < $next)} { set next $end } }
        set body [string range $text $start [expr {$next < 0 ? "end" : $next}]]
        set groups [regexp -all {timing\(\) \{} $body]
        if {!$groups} continue
        if {$groups != 1 || ![regexp {timing_type : rising_edge;} $body] ||
            ![regexp {related_pin : "(\w+)";} $body -> clock] ||
            ![regexp {cell_rise\(\w+\) \{\s*index_1\("([^"]+)"\)} $body -> index]} {
            error "handoff_output_tables: output [string range $text {*}$name] is not one rising-edge arc"
        }
        set indices {}
        foreach value [split $index ,] { lappend indices [string trim $value] }
        lappend pins [list [string range $text {*}$name] [string range $text {*}$cap] $clock $indices]
    }
    if {![llength $pins]} { error "handoff_output_tables: no clocked output in $lib_path" }
    return $pins
}

set pins [handoff_output_tables $::env(ZTS_OUT)]
set rounds [llength [lindex $pins 0 3]]
foreach pin $pins {
    if {[llength [lindex $pin 3]] != $rounds} { error "output [lindex $pin 0]: $rounds table indices expected" }
}
# As the writer: no derate, and no other load on any port.
unset_timing_derate
set output [open $::env(ZTS_OUT).loads w]
puts $output "# pin index load rise_delay fall_delay rise_slew fall_slew (fF, ps)"
set measured 0
for {set round 0} {$round < $rounds} {incr round} {
    set loaded {}
    foreach pin $pins {
        lassign $pin name cap clock indices
        set port [get_ports $name]
        if {[llength $port] != 1} { error "output $name: no single port" }
        set load [expr {[lindex $indices $round] - $cap}]
        if {$load > 0.0005} {
            set_load $load $port
            lappend loaded [list $name [lindex $indices $round] $load $clock]
        } else {
            set_load 0 $port
        }
    }
    read_spef $::env(ZTS_SPEF)
    sta::find_timing_cmd 1
    foreach entry $loaded {
        lassign $entry name index load clock
        set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
        set figures {}
        foreach rf {rise fall} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $rf max]
            if {$path eq "NULL" || $path eq ""} { error "output $name: no $rf arrival at $load fF" }
            set clocks [get_property [lindex [find_timing_paths -${rf}_to [get_ports $name] -path_delay max] 0] startpoint_clock]
            if {[get_full_name $clocks] ne $clock || [lindex [$clocks waveform] 0] != 0} {
                error "output $name: $rf path not launched at time 0 of $clock"
            }
            lappend figures [sta::format_time [$path arrival] 4]
        }
        foreach rf {rise fall} { lappend figures [sta::format_time [$vertex slew $rf max] 4] }
        puts $output [format "%s %s %.4f %s" $name $index $load [join $figures " "]]
        incr measured
    }
    puts "output tables: round [expr {$round + 1}] of $rounds, [llength $loaded] outputs"
}
close $output
puts "output tables: $measured figures of [llength $pins] outputs written to $::env(ZTS_OUT).loads"
