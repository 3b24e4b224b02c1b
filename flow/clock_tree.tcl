# ============================================================================
# clock_tree.tcl   Constraints after the tree, then timing repair
# ============================================================================
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before the repair.

source $::env(FLOW_SCRIPTS)/dont_use.tcl
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/modes.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# tx_clk
# ----------------------------------------------------------------------------
# tx_clk carries core_clk out of the block and is timed as data in gen2 and
# shift, where its hold counts from the mean clock arrival. Hold repair leaves
# clock nets alone, so buffers go in by hand between the port buffer and the
# port until it holds with the flow's margin in every mode.
set tx_clk_margin [expr {$::env(HOLD_SLACK_MARGIN) + 10.0}]
set tx_clk_delays {}
while {[get_property [get_ports tx_clk] slack_min] < $tx_clk_margin && [llength $tx_clk_delays] < 12} {
  set net [get_nets -of_objects [get_ports tx_clk]]
  set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
  lassign [$driver getLocation] x y
  lappend tx_clk_delays [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -buffer_name tx_clk_delay \
    -net_name tx_clk_delayed -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  estimate_parasitics -placement
}
if {[llength $tx_clk_delays]} { set_dont_touch $tx_clk_delays }
puts [format "clock_tree.tcl: %d buffers ahead of tx_clk, hold slack %.1f ps" [llength $tx_clk_delays] \
  [get_property [get_ports tx_clk] slack_min]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose

source $::env(FLOW_SCRIPTS)/clock_report.tcl
