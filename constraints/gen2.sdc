# ============================================================================
# gen2.sdc   Gen2 mode, core_clk from clk_g2
# ============================================================================
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir tpg_names.sdc]

# Rate of this mode
set core_source  clk_g2
set core_period  $period_g2
set idle_source  clk_g3
set idle_branch  $g3_branch

source [file join $constraints_dir tpg_functional.sdc]

# ----------------------------------------------------------------------------
# tx_clk
# ----------------------------------------------------------------------------
# No clock may be slower than 0.625 ns here but the named ones, so tx_clk is
# timed as a port that carries core_clk rather than as a forwarded clock.
set_output_delay {*}$core_edge -max [expr {0.45 * $core_period}] [get_ports tx_clk]
set_output_delay {*}$core_edge -min 0.0 [get_ports tx_clk]

# The link layer samples tx_* on the rising edge of tx_clk. The falling edge
# comes half a period after that launch and carries no data, so it is left
# out of the setup check.
set_false_path -setup -fall_from [get_clocks core_clk] -to [get_ports tx_clk]
