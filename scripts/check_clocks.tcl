# ----------------------------------------------------------------------------
# check_clocks.tcl - clock skew, port registers and clock slew of zts
# ----------------------------------------------------------------------------

# Usage: ZTS_DB=final.odb ZTS_SPEF=CORNER.spef ZTS_CORNER=slow|typical|fast
#        ZTS_MODE=func|shift openroad -exit scripts/check_clocks.tcl
# One corner and one mode a session, on the sign-off extraction of the
# database (signoff run --only parasitics), the parasitics that sign-off
# times with. OpenROAD's own extraction read clock arrivals about 90 ps
# earlier and setup 157 ps better on the layout of flow-12, so skew read
# there was not the skew that sign-off sees. Exits 1 on any failed or
# unrunnable item.

set core_skew_ps     80.0
set port_spread_ps   25.0
set core_clock       clk
set port_prefixes    {rast_ dt_ l2_}

set failures 0
proc result {name ok detail} {
    global failures
    puts [format "%s  %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {ZTS_DB ZTS_SPEF ZTS_CORNER ZTS_MODE} {
    if {![info exists ::env($name)]} {
        puts "FAIL  setup            $name is not set"
        exit 1
    }
}
set corner $::env(ZTS_CORNER)
set mode $::env(ZTS_MODE)
set process [dict get {slow SS typical TT fast FF} $corner]
set sdc [dict get [list func $root/constraints/zts_func.sdc shift $root/constraints/zts_shift.sdc] $mode]
puts "corner $corner, mode $mode"

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib*]
    }
}
foreach name {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$name.lib
}
read_db $::env(ZTS_DB)
set ::clock_tree_built 1
read_sdc $sdc
if {![file readable $::env(ZTS_SPEF)]} {
    puts "FAIL  setup            no parasitics file $::env(ZTS_SPEF)"
    exit 1
}
set spef $::env(ZTS_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Every driver with a load carries the file's parasitics, or the figures
# below are not sign-off's. Drivers without loads (unread inputs, unused
# memory outputs, the tree builder's dummy loads) have no wire to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set loaded {}
set unread_lines 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} { set section full; continue }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line]} { set section partial; continue }
    set name [string trim $line]
    if {$name eq ""} continue
    if {$section eq ""} { incr unread_lines; continue }
    set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {![llength $object]} {
        puts "FAIL  parasitics       driver $name of the annotation report not found"
        exit 1
    }
    set net [expr {[string first / $name] >= 0 ? [get_nets -quiet -of_objects $object] : [get_nets -quiet $name]}]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded "$section $name"
    }
}
if {$section eq "" || $unread_lines} {
    puts "FAIL  parasitics       unreadable annotation report"
    exit 1
}
result parasitics [expr {![llength $loaded]}] \
    "[llength $loaded] drivers with loads lack parasitics in [file tail $spef][expr {[llength $loaded] ? ", first [lindex $loaded 0]" : ""}]"

# Slack of the corner and mode, for the run records
puts [format "setup_wns %.1f ps, setup_tns %.1f ps, hold_wns %.1f ps" [sta::worst_slack -max] \
    [sta::total_negative_slack -max] [sta::worst_slack -min]]

# ----------------------------------------------------------------------------
# Sink latencies
# ----------------------------------------------------------------------------

# Latency of a register clock pin's rising edge, midway between its early
# and late arrival, in ps.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    if {abs($early) > 1e9 || abs($late) > 1e9} { return "" }
    return [expr {($early + $late) / 2.0}]
}

set latencies {}
set missing {}
foreach pin [all_registers -clock_pins -clock $core_clock] {
    set value [latency $pin]
    if {$value eq ""} { lappend missing [get_full_name $pin]; continue }
    dict set latencies [get_full_name $pin] $value
}
if {![dict size $latencies]} {
    result core_skew 0 "no register of $core_clock has a clock arrival"
} else {
    set values [dict values $latencies]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr {$high - $low}]
    result core_skew [expr {$skew <= $core_skew_ps && ![llength $missing]}] \
        [format "%.1f ps across %d sinks of %s (latency %.1f to %.1f ps)%s" $skew [dict size $latencies] \
            $core_clock $low $high [expr {[llength $missing] ? ", [llength $missing] without arrival" : ""}]]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers at the ends of the paths from a port group's inputs and to its
# outputs, by their clock pins
proc clock_pin {pin} {
    regsub {/[^/]+$} [get_full_name $pin] {} instance
    return $instance/CLK
}
set port_registers {}
foreach prefix $port_prefixes {
    set inputs [get_ports -quiet ${prefix}* -filter "direction == input"]
    set outputs [get_ports -quiet ${prefix}* -filter "direction == output"]
    if {[llength $inputs]} {
        foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
            dict set port_registers [clock_pin [get_property $path endpoint]] 1
        }
    }
    if {[llength $outputs]} {
        foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 4] {
            dict set port_registers [clock_pin [get_property $path startpoint]] 1
        }
    }
}
set port_values {}
foreach name [dict keys $port_registers] {
    if {[dict exists $latencies $name]} { lappend port_values [dict get $latencies $name] }
}
if {[llength $port_values] < 2} {
    result port_registers 0 "found [llength $port_values] port registers with a clock arrival"
} else {
    set mean [expr {[tcl::mathop::+ 0.0 {*}$port_values] / [llength $port_values]}]
    set worst 0.0
    foreach value $port_values { set worst [expr {max($worst, abs($value - $mean))}] }
    result port_registers [expr {$worst <= $port_spread_ps}] \
        [format "%d registers within %.1f ps of their mean latency %.1f ps (limit %.0f)" \
            [llength $port_values] $worst $mean $port_spread_ps]
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Judged only where the SDC limits transition on clock paths.
set channel [open $sdc]
set text [read $channel]
close $channel
set limit ""
foreach line [split $text \n] {
    if {[regexp {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s+.*-clock_path} $line -> value] ||
        [regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $line -> value]} {
        set limit $value
    }
}
if {$limit eq ""} {
    puts [format "N/A   %-16s the SDC sets no set_max_transition -clock_path" clock_slew]
} else {
    set over {}
    set pins 0
    foreach pin [get_pins -hierarchical *] {
        if {![get_property $pin is_clock]} continue
        incr pins
        set slew [get_property $pin slew_max]
        if {$slew > $limit} { lappend over [format "%s %.1f" [get_full_name $pin] $slew] }
    }
    result clock_slew [expr {$pins > 0 && ![llength $over]}] \
        "$pins clock pins, [llength $over] over $limit ps[expr {[llength $over] ? ", first [lindex $over 0]" : ""}]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "CLOCK CHECK FAILED: $failures"
    exit 1
}
puts "CLOCK CHECK PASSED"
exit 0
