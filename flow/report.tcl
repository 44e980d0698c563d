# ----------------------------------------------------------------------------
# report.tcl - size and timing summary of a zts database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

zts_read_corners
read_db $::env(ZTS_DB)
set parasitics $::env(ZTS_PARASITICS)
if {$parasitics ne "none" && $::env(ZTS_STAGE) ne "place"} { set ::clock_tree_built 1 }
read_sdc $::env(ZTS_SDC)
source [file join [file dirname [info script]] parasitics.tcl]

set block [ord::get_db_block]
switch $parasitics {
    placement { estimate_parasitics -placement }
    global {
        read_guides $::env(ZTS_GUIDES)
        estimate_parasitics -global_routing
    }
    extracted {
        # The extraction reaches the timer only through a SPEF file: read
        # straight after extract_parasitics, every net timed without wires
        # (flow-12's final report read +99 ps where sign-off read -57 ps).
        foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
            [[ord::get_db_tech] findLayer $via] setResistance $ohms
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        set spef [file rootname $::env(ZTS_DB)]_report.spef
        write_spef $spef
        read_spef $spef
        file delete $spef
    }
}

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

set cells 0
set flops 0
set scan 0
set macros 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF)} $name]} { incr flops }
    if {[string match SDF* $name]} { incr scan }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr vt_count $vt }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set dbu [$block getDbUnitsPerMicron]
set placed [expr {[[lindex [$block getInsts] 0] isPlaced]}]

puts "stage        $::env(ZTS_STAGE)"
puts "cells        $cells"
puts "flops        $flops"
puts "scan_flops   $scan"
puts "macros       $macros"
puts [format "cell_area    %.1f um2" $cell_area]
puts [format "macro_area   %.1f um2" $macro_area]
if {$placed} {
    puts [format "core         %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
    puts [format "utilization  %.1f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
}
dict for {vt count} $vt_count {
    puts [format "vt_%-9s %d (%.1f %%)" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
    puts [format "wns_%-8s %.1f ps" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "tns_%-8s %.1f ps" $corner [sta::total_negative_slack -corner $corner -max]]
    puts [format "hold_wns_%-3s %.1f ps" $corner [sta::worst_slack -corner $corner -min]]
}

report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
if {[info exists ::clock_tree_built]} {
    report_clock_skew -setup -corner slow
    report_clock_skew -hold -corner fast
}
check_setup -verbose
