# ============================================================================
# global_routed.tcl   Port buffers and slack after global routing
# ============================================================================

source $::env(FLOW_SCRIPTS)/port_buffers.tcl

set ::env(STAGE_REPORT) 5_grt_timing.rpt
source $::env(FLOW_SCRIPTS)/clock_report.tcl
