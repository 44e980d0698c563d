# ----------------------------------------------------------------------------
# config.mk - ORFS settings of the zts block
# ----------------------------------------------------------------------------

# ZTS_ROOT, ZTS_RTL and ZTS_BUILD come from mk/flow.mk.

export DESIGN_NAME     = zts
export DESIGN_NICKNAME = zts
export PLATFORM        = asap7

export VERILOG_FILES = $(ZTS_RTL)
export SDC_FILE      = $(ZTS_ROOT)/constraints/zts_flow.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

MACRO_NAMES = fakeram7_128x64 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64

export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The fakeregfiles have no layout.
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# LVT first gives the flops and clock buffers; RVT carries the clock gate.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1142.8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(ZTS_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL  = $(ZTS_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS      = $(ZTS_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(ZTS_ROOT)/flow/macros.tcl
export TAPCELL_TCL         = $(ZTS_ROOT)/flow/floorplan.tcl
export PDN_TCL             = $(ZTS_ROOT)/flow/pdn.tcl

export MACRO_PLACE_HALO    = 0 0
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY       = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ZTS_ROOT)/flow/padding.tcl
export PRE_GLOBAL_PLACE_TCL = $(ZTS_ROOT)/flow/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(ZTS_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(ZTS_ROOT)/flow/padding.tcl
export POST_DETAIL_PLACE_TCL = $(ZTS_ROOT)/flow/connect.tcl
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Repair sees SS for setup and FF for hold, the memories' typical view in both.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The margin before routing is kept small: the first ECO round repairs hold
# again on sign-off's extraction with 10 ps, the second only where it misses.
# At 20 here, the tree stage added 14,500 hold buffers, 94% of them on scan
# shift hops (flow-08).
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
export LAYER_PARASITICS_FILE = $(ZTS_ROOT)/flow/parasitics.tcl

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

export PRE_CTS_TCL          = $(ZTS_ROOT)/flow/pre_clock.tcl
export POST_CTS_TCL         = $(ZTS_ROOT)/flow/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST         = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export FASTROUTE_TCL        = $(ZTS_ROOT)/flow/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(ZTS_ROOT)/flow/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ZTS_ROOT)/flow/route_post.tcl
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export MIN_CLK_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(ZTS_ROOT)/flow/final.tcl
