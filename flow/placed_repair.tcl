# ============================================================================
# placed_repair.tcl   Setup repair on the legal placement, then reports
# ============================================================================
# Clocks are still ideal here, so hold waits for the tree.

source $::env(FLOW_SCRIPTS)/dont_use.tcl
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

source $::env(FLOW_SCRIPTS)/place_report.tcl
