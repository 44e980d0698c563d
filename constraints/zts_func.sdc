# ----------------------------------------------------------------------------
# zts_func.sdc - functional mode constraints of zts (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period  1142.8
set hclk_period 2500.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift and test bypasses are off in function. The layout flow leaves
# scan_en free (zts_flow.sdc), so that shift paths get hold repair.
if {![info exists ::zts_scan_free] || !$::zts_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Boundary electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they carry a wider derate.
set memory_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late  1.10 -cell_delay $memory_cells

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

proc budget {arrival period fraction inputs outputs} {
    set delay [expr {$period * $fraction}]
    if {[llength $inputs]} {
        set_input_delay  {*}$arrival -max $delay $inputs
        set_input_delay  {*}$arrival -min 0      $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$arrival -max $delay $outputs
        set_output_delay {*}$arrival -min 0      $outputs
    }
}

# rasterizer, west edge
budget $core $clk_period 0.45 \
    [get_ports {rast_valid rast_record[*]}] \
    [get_ports rast_ready]

# depth test, west edge
budget $core $clk_period 0.65 \
    [get_ports {dt_token_ready dt_retire_valid dt_retire_token[*] dt_retire_dirty[*]}] \
    [get_ports {dt_token_valid dt_token[*]}]

# L2 request, completion and write-back, east edge
budget $core $clk_period 0.55 \
    [get_ports {l2_req_credit l2_cpl_valid l2_cpl[*] l2_wb_ready l2_wb_ack_valid l2_wb_ack[*]}] \
    [get_ports {l2_req_valid l2_req[*] l2_wb_valid l2_wb[*]}]

# AHB-Lite, north edge
budget $fabric $hclk_period 0.40 \
    [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}] \
    [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# scan chains 0 to 7 on clk, chain 8 on hclk
budget $core $clk_period 0.40 \
    [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
budget $fabric $hclk_period 0.40 \
    [get_ports scan_in[8]] \
    [get_ports scan_out[8]]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and hresetn are asynchronous at the pins and enter their domains
# through two-flop synchronizers, so only their delay to the first stage is bounded.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# The reset synchronizers take the asynchronous edge, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# clk and hclk are asynchronous. The core reset state crosses through a
# synchronizer and the configuration and register-read words cross as data held
# stable under a request and acknowledge handshake, so each crossing is bounded
# to one core period for its skew against the synchronized control.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The capturing side samples only after synchronization, so crossings have no hold check.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
