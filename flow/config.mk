# ----------------------------------------------------------------------------
# config.mk  ORFS settings for sabang_rsd
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PROJECT_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS     := $(PROJECT_ROOT)/flow/scripts

export PLATFORM          = asap7
export DESIGN_NAME       = sabang_rsd
export VERILOG_FILES     = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE          = $(PROJECT_ROOT)/constraints/func.sdc
export FUNC_SDC          = $(PROJECT_ROOT)/constraints/func.sdc
# The layout is implemented against the faster speed grade's constraints and
# signed off at both (constraints/grade.tcl)
export SABANG_GRADE      = 1200

export SRAM_MACROS       = fakeram_256x64 fakeram7_128x64 fakeram7_64x28
export ADDITIONAL_LEFS   = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS   = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The first flavour gives the flops, clock buffers, ties and taps
export ASAP7_USE_VT      = LVT RVT SLVT

export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export CORNER            = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS        = -noabc
export ADDER_MAP_FILE    =
export ABC_AREA          = 0

# Register arrays become word flops before synth can widen them
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_memories.tcl

# DFFHQx4 has no scan twin. Barring it leaves DFFHQN flops, which the
# floorplan swaps for SDFH. The platform sets this list with a plain
# assignment, so only an override reaches it.
override DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_CELLS

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export FLOORPLAN_UTILIZATION = 0.53
export FLOORPLAN_ASPECT      = 1.25

export PRE_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/floorplan_size.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS        = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL  = $(FLOW_SCRIPTS)/blockages.tcl
export PDN_TCL               = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL          = $(FLOW_SCRIPTS)/post_pdn.tcl

export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/clone.tcl
export PRE_RESIZE_TCL         = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/supply_connect.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree is routed on M5 to M7 from the clock port at the south centre.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_prepare.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Trees for the clock ports only, so the gated nets below the leaf gates get
# none, and no dummy loads (doc/specification.rst, section "Power")
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
                                -clk_nets {clk_core clk_reg} -dont_use_dummy_load
export MIN_CLK_ROUTING_LAYER  = M5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15
# Setup is repaired to 15 ps at the tree and at global route: on the build of
# 86671fc at 1,200 MHz the route took up to 24 ps from one SRAM write-data pin
# that global route had at +2.4 ps (runs/speed.rst).
export SETUP_SLACK_MARGIN     = 15
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export FASTROUTE_TCL          = $(FLOW_SCRIPTS)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/grt_start.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/grt_end.tcl

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The router runs to the end of its own schedule: on the build of 014d0ff it
# reached no violation after 2 h 28 min on 12 threads, with other runs on the
# machine (runs/route_full.rst). Antenna repair after the route is left out:
# each round calls the router again, which in a trial started over from its
# first pass on the routed database.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Margins in ps for the repair on the extracted routed database, which runs
# only if setup misses there or hold is below its target. Only the nets of new and resized cells
# lose their wires, and the router keeps the rest.
export ECO_REPAIR             = 1
export ECO_SETUP_MARGIN       = 5
export ECO_HOLD_MARGIN        = 5
export ECO_HOLD_TARGET        = 3
export ECO_SWAP_SETUP_RESERVE = 30

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/layer_rc.tcl
