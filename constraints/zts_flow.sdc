# ----------------------------------------------------------------------------
# zts_flow.sdc - functional constraints of zts for the layout flow
# ----------------------------------------------------------------------------

# The flow times scan_en as a port of clk, so that the shift paths between
# neighbouring flops get hold repair and scan_en gets a buffer tree.
set ::zts_scan_free 1
source $::env(ZTS_ROOT)/constraints/zts_func.sdc
