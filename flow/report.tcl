# ----------------------------------------------------------------------------
# report.tcl - size and slow-corner timing summary of a zts database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

zts_read_views
read_db $::env(ZTS_DB)
read_sdc $::env(ZTS_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set block [ord::get_db_block]
set placed [expr {[[lindex [$block getInsts] 0] isPlaced]}]
if {$placed} { estimate_parasitics -placement }

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

set cells 0
set flops 0
set scan 0
set macros 0
set cell_area 0.0
set macro_area 0.0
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
    if {[string match TAPCELL* $name] || [string match FILLER* $name]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF)} $name]} { incr flops }
    if {[string match SDF* $name]} { incr scan }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr vt_count $vt }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set dbu [$block getDbUnitsPerMicron]

puts "stage        $::env(ZTS_STAGE)"
puts "cells        $cells"
puts "flops        $flops"
puts "scan_flops   $scan"
puts "macros       $macros"
puts [format "cell_area    %.1f um2" $cell_area]
puts [format "macro_area   %.1f um2" $macro_area]
if {$placed} {
    puts [format "core         %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
    puts [format "utilization  %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}
dict for {vt count} $vt_count {
    puts [format "vt_%-9s %d (%.1f %%)" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

puts [format "wns          %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "tns          %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "hold_wns     %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
check_setup -verbose
