# ============================================================================
# routed.tcl   Slack of every mode on the extracted routed layout
# ============================================================================
# Sourced after the routed database is written, because extraction drops
# the router's patches from the database in memory. The filled layout of
# the route stage is reported under its own name, the layout after the hold
# ECO as 5_route.

source $::env(FLOW_SCRIPTS)/modes.tcl

set stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "5_3_fillcell"}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stage.spef
read_spef $::env(RESULTS_DIR)/$stage.spef

set ::env(STAGE_REPORT) ${stage}_timing.rpt
set ::env(STAGE_PARASITICS) extracted
source $::env(FLOW_SCRIPTS)/clock_report.tcl
