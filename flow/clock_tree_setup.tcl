# ============================================================================
# clock_tree_setup.tcl   Wire model and layers for the clock trees
# ============================================================================

# Trunks are routed on M5 to M7, and the estimates price them there.
set_routing_layers -clock M5-M7
set_wire_rc -clock -layer M5
