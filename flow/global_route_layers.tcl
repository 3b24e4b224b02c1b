# ============================================================================
# global_route_layers.tcl   Routing layers and reserves
# ============================================================================

# Clock trunks stay on M5 to M7, as at the tree.
source $::env(FASTROUTE_TCL)

# M6 is the only horizontal layer over the SRAMs, which block M1 to M4, so
# the east-west wires across the replay wall all meet there. Its tracks
# between the straps are kept with a smaller reserve than the other layers.
set_global_routing_layer_adjustment M6 0.15
