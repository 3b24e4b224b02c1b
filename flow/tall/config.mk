# ============================================================================
# config.mk   Flow settings for the tpg_tall level
# ============================================================================
# The settings of the tpg level, with the tall outline's own plan and macro
# placement. Every other script and setting is shared.

TALL_DIR                  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TALL_DIR)/../config.mk

export FLOW_PLAN            = $(TALL_DIR)/plan.tcl
export MACRO_PLACEMENT_TCL  = $(TALL_DIR)/macros.tcl
export POST_GLOBAL_PLACE_TCL = $(TALL_DIR)/placed.tcl
export PRE_CTS_TCL          = $(TALL_DIR)/clock_tree_setup.tcl

# Spare clusters also within reach of the free rows (flow/spares.tcl)
export SPARE_FREE_ROWS      = 1
