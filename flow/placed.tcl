# ============================================================================
# placed.tcl   Steps after the first global placement
# ============================================================================
# Spares come after the clock mux has moved to the centroid of the design's
# own registers, and before the chains are stitched, which take in the
# spare flip-flops; these are kept from the repairs once stitched.

source $::env(FLOW_SCRIPTS)/clock_mux.tcl
source $::env(FLOW_SCRIPTS)/reset_path.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
set spare_clock_keep 1
source $::env(FLOW_SCRIPTS)/spare_clock_pins.tcl
