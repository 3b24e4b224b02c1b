# ============================================================================
# config.mk   Flow settings for the tpg level
# ============================================================================

FLOW_DIR                  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT       := $(abspath $(FLOW_DIR)/..)
export FLOW_SCRIPTS       := $(FLOW_DIR)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM            = asap7
export DESIGN_NAME         = tpg_top
export DESIGN_NICKNAME     = tpg
export FLOW_VARIANT        = base

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/tpg_top.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/gen3.sdc

# The stock flow no longer passes SDC_FILE to the clock tree step, which
# reads the constraints again (clock_tree.tcl).
export FLOW_SDC            = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT        = RVT LVT SLVT
export CORNER              = WC
export CORNERS             = slow fast

MACRO_NAMES                = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS     = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS     = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline comes from the synthesized area (outline.tcl), with the aspect
# ratio and pin interfaces of the level's plan.
-include $(WORK_HOME)/outline.mk

export FLOW_PLAN            = $(FLOW_DIR)/plan.tcl

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/dont_use.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
# Rows stay 2 um from every macro: the keep-out that the floorplan check holds.
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY        = 0.50
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/placed.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# SLVT buffers of the BUFx12 class throughout, trunks on M5 to M7.
# PNR_CTS_LIMITS comes with the router's settings.
export CTS_ARGS             = -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL $(PNR_CTS_LIMITS)
export MIN_CLK_ROUTING_LAYER = M5
export PRE_CTS_TCL          = $(FLOW_DIR)/clock_tree_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(FLOW_DIR)/clock_tree.tcl
export TNS_END_PERCENT      = 100
export HOLD_SLACK_MARGIN    = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_routed.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_setup.tcl
export POST_FILLCELL_TCL    = $(FLOW_DIR)/routed.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
export SKIP_REPORT_METRICS  = 1
