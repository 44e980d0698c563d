# ----------------------------------------------------------------------------
# readback_netlist.tcl - worst slack of the hand-off netlist and SPEF
# ----------------------------------------------------------------------------

# Usage: ZTS_NETLIST=zts.v ZTS_SPEF=zts_SS.spef ZTS_SDC=zts_func.sdc ZTS_CORNER=SS
#        ZTS_MODE=func ZTS_OUT=netlist_func.txt sta -exit scripts/readback_netlist.tcl
# One mode a session. readback_netlist.py compares the figures with
# sign-off's report.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/handoff_common.tcl
foreach name {ZTS_NETLIST ZTS_SPEF ZTS_SDC ZTS_CORNER ZTS_MODE ZTS_OUT} {
    if {![info exists ::env($name)]} { puts "ERROR  $name is not set"; exit 1 }
}

handoff_read_libs $::env(ZTS_CORNER) [file dirname $::env(ZTS_OUT)]/libs_$::env(ZTS_MODE)
read_verilog $::env(ZTS_NETLIST)
link_design zts
read_spef $::env(ZTS_SPEF)

# A loaded net that the SPEF misses would be timed as an ideal wire.
lassign [handoff_unannotated_loads] unannotated loaded
if {[llength $loaded]} { puts "ERROR  [llength $loaded] loaded nets without parasitics, first [lindex $loaded 0]"; exit 1 }

set ::clock_tree_built 1
source $::env(ZTS_SDC)

set out [open $::env(ZTS_OUT) w]
foreach side {max min} check {setup hold} {
    set path ""
    foreach candidate [find_timing_paths -path_delay $side -group_path_count 1] {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
    }
    if {$path eq ""} { puts "ERROR  no $check path"; exit 1 }
    set end [get_full_name [get_property $path endpoint]]
    set net [get_full_name [get_nets -of_objects [get_pins $end]]]
    puts $out [format "%s %s %s %.4f %s %s" $::env(ZTS_MODE) $::env(ZTS_CORNER) $check [get_property $path slack] $end $net]
}
close $out
puts "worst slack of $::env(ZTS_MODE) at $::env(ZTS_CORNER), $unannotated unannotated drivers without loads, written to $::env(ZTS_OUT)"
