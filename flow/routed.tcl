# ============================================================================
# routed.tcl   Slack of every mode on the extracted routed layout
# ============================================================================
# Sourced after the routed database is written, because extraction drops
# the router's patches from the database in memory.

source $::env(FLOW_SCRIPTS)/modes.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef $::env(RESULTS_DIR)/5_route.spef

set ::env(STAGE_REPORT) 5_route_timing.rpt
set ::env(STAGE_PARASITICS) extracted
source $::env(FLOW_SCRIPTS)/clock_report.tcl
