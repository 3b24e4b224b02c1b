# ============================================================================
# placed.tcl   Steps after the first global placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/clock_mux.tcl
source $::env(FLOW_SCRIPTS)/reset_path.tcl
