# ============================================================================
# clock_tree_setup.tcl   Wire model and layers for the clock trees
# ============================================================================

# Trunks are routed on M5 to M7, and the estimates price them there.
set_routing_layers -clock M5-M7
set_wire_rc -clock -layer M5

# Spare flip-flops and clock gates join the tree as free sinks.
set spare_clock_keep 0
source $::env(FLOW_SCRIPTS)/spare_clock_pins.tcl

# ----------------------------------------------------------------------------
# Core clock mux
# ----------------------------------------------------------------------------
# The mux's clock path stays together where placement put it. Left movable,
# the tree builder took the Gen3 gate, the OR and the test multiplexer 55 um
# toward its root and left the Gen2 gate behind on a long wire, 38 ps slower
# from clk_g2 (record R26).
set block [ord::get_db_block]
foreach name {u_clkrst.u_g3_gate.u_icg u_clkrst.u_g2_gate.u_icg u_clkrst.u_core_or.u_or
              u_clkrst.u_core_test_mux.u_mux u_clkrst.u_core_test_mux.u_inv} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 945 "clock_tree_setup.tcl: no clock mux cell $name" }
  $inst setPlacementStatus FIRM
}
