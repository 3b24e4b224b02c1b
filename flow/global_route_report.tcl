# ============================================================================
# global_route_report.tcl   Slack after global routing
# ============================================================================

set ::env(STAGE_REPORT) 5_grt_timing.rpt
source $::env(FLOW_SCRIPTS)/clock_report.tcl
