# ============================================================================
# global_route_setup.tcl   Layers and timing modes before global routing
# ============================================================================

# Clock trunks stay on M5 to M7, as at the tree.
source $::env(FASTROUTE_TCL)

# The repairs after global routing see every mode and corner.
source $::env(FLOW_SCRIPTS)/modes.tcl
