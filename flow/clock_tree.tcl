# ============================================================================
# clock_tree.tcl   Constraints after the tree, then timing repair
# ============================================================================
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before the repair.

set spare_clock_keep 1
source $::env(FLOW_SCRIPTS)/spare_clock_pins.tcl
source $::env(FLOW_SCRIPTS)/dont_use.tcl
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/modes.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# tx_clk
# ----------------------------------------------------------------------------
# The tree builder hangs the tx_clk port buffer on a leaf net among the
# transmit port registers. It moves up one level, beside the leaf buffers, so
# that tx_clk leaves the block about as early as the registers are clocked
# rather than a port buffer later. tx_ready then keeps its 50% budget to the
# output register, and tx_* hold at the pin by their clock-to-output delay.
set block [ord::get_db_block]
set port_net [[$block findBTerm tx_clk] getNet]
set port_driver [lindex [lmap iterm [$port_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
if {$port_driver eq ""} { utl::error FLW 951 "clock_tree.tcl: tx_clk has no driver" }
set port_buffer [$port_driver getInst]
set port_input [lindex [lmap iterm [$port_buffer getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
set leaf_net [$port_input getNet]
set leaf_driver [lindex [lmap iterm [$leaf_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
set leaf_buffer [$leaf_driver getInst]
if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
  utl::error FLW 952 "clock_tree.tcl: tx_clk port buffer is not below a clock buffer ([$leaf_buffer getName])"
}
set upper_input [lindex [lmap iterm [$leaf_buffer getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
set upper_net [$upper_input getNet]
$port_input disconnect
$port_input connect $upper_net
puts "clock_tree.tcl: tx_clk port buffer [$port_buffer getName] moved from [$leaf_net getName] to [$upper_net getName]"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose

source $::env(FLOW_SCRIPTS)/clock_report.tcl
