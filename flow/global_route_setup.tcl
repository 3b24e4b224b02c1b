# ============================================================================
# global_route_setup.tcl   Layers and timing modes before global routing
# ============================================================================

source $::env(FLOW_SCRIPTS)/global_route_layers.tcl

# The repairs after global routing see every mode and corner.
source $::env(FLOW_SCRIPTS)/modes.tcl
