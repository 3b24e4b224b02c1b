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
