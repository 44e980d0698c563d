# ----------------------------------------------------------------------------
# readback_liberty.tcl - interface paths of zts, flat or through its model
# ----------------------------------------------------------------------------

# Usage: ZTS_SIDE=block ZTS_CORNER=SS ZTS_DB=final.odb ZTS_SPEF=SS.spef ZTS_OUT=block.txt
#        ZTS_SIDE=model ZTS_LIB=zts_SS.lib ZTS_WRAPPER=zts_top.v ZTS_OUT=model.txt
#        openroad -exit scripts/readback_liberty.tcl (block), sta -exit (model)
# Both sides are timed with the same constraints below, and readback_liberty.py
# compares them path by path.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/handoff_common.tcl
foreach name {ZTS_SIDE ZTS_OUT} {
    if {![info exists ::env($name)]} { puts "ERROR  $name is not set"; exit 1 }
}
if {[info commands suppress_message] ne ""} { suppress_message STA 1212 }

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$::env(ZTS_SIDE) eq "block"} {
    handoff_read_libs $::env(ZTS_CORNER)
    read_db $::env(ZTS_DB)
    read_spef $::env(ZTS_SPEF)
    set prefix ""
} elseif {$::env(ZTS_SIDE) eq "model"} {
    read_liberty $::env(ZTS_LIB)
    read_verilog $::env(ZTS_WRAPPER)
    link_design zts_top
    set prefix u_zts/
} else {
    puts "ERROR  no side $::env(ZTS_SIDE)"
    exit 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Function mode at nominal derate with plain port delays: the model carries
# no derate and the top level has no register to take a reference pin from.
set clk_period  1142.8
set hclk_period 2500.0
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_load 10 [all_outputs]

# interface  clock  budget  input  output
set interfaces {
    rast  clk   0.45  rast_valid      rast_ready
    dt    clk   0.65  dt_token_ready  dt_token_valid
    l2    clk   0.55  l2_cpl_valid    l2_req_valid
    ahb   hclk  0.40  ahb_hsel        ahb_hreadyout
}
foreach {interface clock budget input output} $interfaces {
    set delay [expr {$budget * [get_property [get_clocks $clock] period]}]
    set_input_delay  -clock $clock -max $delay [get_ports $input]
    set_input_delay  -clock $clock -min 0      [get_ports $input]
    set_output_delay -clock $clock -max $delay [get_ports $output]
    set_output_delay -clock $clock -min 0      [get_ports $output]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set out [open $::env(ZTS_OUT) w]
foreach {interface clock budget input output} $interfaces {
    foreach {port direction side} [list $input from max $input from min $output to max $output to min] {
        set paths [find_timing_paths -$direction [get_ports $port] -path_delay $side -group_path_count 1]
        if {![llength $paths]} {
            puts $out "$interface $port [expr {$side eq "max" ? "setup" : "hold"}] none - -"
            continue
        }
        set path [lindex $paths 0]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $out [format "%s %s %s %.3f %s %s" $interface $port [expr {$side eq "max" ? "setup" : "hold"}] \
            [get_property $path slack] $start $end]
    }
}
close $out
puts "paths of $::env(ZTS_SIDE) written to $::env(ZTS_OUT)"
