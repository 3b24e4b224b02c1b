# ============================================================================
# eco_report.tcl   Slack of every mode after the hold ECO
# ============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ECO_OUT)
source $::env(SET_RC_TCL)

set ::env(ROUTED_STAGE) 5_route
source $::env(FLOW_SCRIPTS)/routed.tcl
