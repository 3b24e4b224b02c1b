# ============================================================================
# gen3.sdc   Gen3 mode, core_clk from clk_g3
# ============================================================================
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir tpg_names.sdc]

# Rate of this mode
set core_source  clk_g3
set core_period  $period_g3
set idle_source  clk_g2
set idle_branch  $g2_branch

source [file join $constraints_dir tpg_functional.sdc]

# ----------------------------------------------------------------------------
# tx_clk
# ----------------------------------------------------------------------------
# tx_clk is core_clk forwarded to the link layer, which times tx_* against it.
create_generated_clock -name tx_clk -source $core_root -master_clock core_clk \
    -divide_by 1 -combinational [get_ports tx_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks tx_clk]
set_clock_uncertainty -hold  10.0 [get_clocks tx_clk]
