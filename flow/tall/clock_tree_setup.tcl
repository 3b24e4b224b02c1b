# ============================================================================
# clock_tree_setup.tcl   Clock tree setup, tall outline
# ============================================================================

source $::env(FLOW_SCRIPTS)/clock_tree_setup.tcl

# The ring clock test multiplexer stays beside the core clock mux, where
# scan_clk reaches both at once in shift.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[string match u_clkrst.u_ring_test_mux.* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr kept
  }
}
if {$kept == 0} { utl::error FLW 946 "clock_tree_setup.tcl: no ring clock test multiplexer" }
