# ============================================================================
# clock_tree_setup.tcl   Wire model and layers for the clock trees
# ============================================================================

# Trunks are routed on M5 to M7, and the estimates price them there.
set_routing_layers -clock M5-M7
set_wire_rc -clock -layer M5

# Spare flip-flops and clock gates join the tree as free sinks.
set spare_clock_keep 0
source $::env(FLOW_SCRIPTS)/spare_clock_pins.tcl
