# ============================================================================
# tpg_functional.sdc   Clocks, budgets and crossings of gen3 and gen2
# ============================================================================

# ----------------------------------------------------------------------------
# clk_g3 and clk_g2
# ----------------------------------------------------------------------------
create_clock -name clk_g3 -period $period_g3 [get_ports clk_g3]
set_clock_uncertainty -setup [expr {0.03 * $period_g3}] [get_clocks clk_g3]
set_clock_uncertainty -hold  10.0 [get_clocks clk_g3]

create_clock -name clk_g2 -period $period_g2 [get_ports clk_g2]
set_clock_uncertainty -setup [expr {0.03 * $period_g2}] [get_clocks clk_g2]
set_clock_uncertainty -hold  10.0 [get_clocks clk_g2]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
# The tree below the core clock mux starts at the mux's test multiplexer.
create_generated_clock -name core_clk -source [get_ports $core_source] -master_clock $core_source \
    -divide_by 1 -combinational $core_root
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold  10.0 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# cap_clk
# ----------------------------------------------------------------------------
create_clock -name cap_clk -period $period_cap [get_ports cap_clk]
set_clock_uncertainty -setup [expr {0.03 * $period_cap}] [get_clocks cap_clk]
set_clock_uncertainty -hold  10.0 [get_clocks cap_clk]

# ----------------------------------------------------------------------------
# ring_clk
# ----------------------------------------------------------------------------
create_clock -name ring_clk -period $period_ring [get_ports ring_clk]
set_clock_uncertainty -setup [expr {0.03 * $period_ring}] [get_clocks ring_clk]
set_clock_uncertainty -hold  10.0 [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional operation: every test multiplexer passes its functional clock.
set_case_analysis 0 [get_ports test_mode]

# Functional operation: scan flip-flops take their D inputs.
set_case_analysis 0 [get_ports scan_en]

# The clock gate of the other rate stays closed while this rate is selected.
set_case_analysis 0 $idle_branch

source [file join $constraints_dir tpg_environment.sdc]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Link layer (tx_clk)
# ----------------------------------------------------------------------------
# tx_clk is core_clk forwarded to the link layer, which samples tx_* and
# launches rx_* and tx_ready on it, so both buses are timed against tx_clk at
# the block's pin.
create_generated_clock -name tx_clk -source $core_root -master_clock core_clk \
    -divide_by 1 -combinational [get_ports tx_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks tx_clk]
set_clock_uncertainty -hold  10.0 [get_clocks tx_clk]

set_input_delay  -clock tx_clk -max [expr {0.50 * $core_period}] $rx_inputs
set_input_delay  -clock tx_clk -min 0.0 $rx_inputs
set_output_delay -clock tx_clk -max [expr {0.45 * $core_period}] $tx_outputs
set_output_delay -clock tx_clk -min 0.0 $tx_outputs

# ----------------------------------------------------------------------------
# Register ring (ring_clk)
# ----------------------------------------------------------------------------
set ring_edge [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_edge -max [expr {0.40 * $period_ring}] $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max [expr {0.40 * $period_ring}] $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# ----------------------------------------------------------------------------
# Capture bus (cap_clk)
# ----------------------------------------------------------------------------
set cap_edge [at_mean_arrival cap_clk]
set_input_delay  {*}$cap_edge -max [expr {0.40 * $period_cap}] $cap_inputs
set_input_delay  {*}$cap_edge -min 0.0 $cap_inputs
set_output_delay {*}$cap_edge -max [expr {0.40 * $period_cap}] $cap_outputs
set_output_delay {*}$cap_edge -min 0.0 $cap_outputs

# ----------------------------------------------------------------------------
# Scan ports (core_clk)
# ----------------------------------------------------------------------------
# Scan data has no function in this mode, so its ports get no budget.
set core_edge [at_mean_arrival core_clk]
set scan_data [get_ports {scan_in[*]}]
set_input_delay  {*}$core_edge -max 0.0 $scan_data
set_input_delay  {*}$core_edge -min 0.0 $scan_data
set_output_delay {*}$core_edge -max 0.0 $scan_outputs
set_output_delay {*}$core_edge -min 0.0 $scan_outputs

# The chains cross every clock domain, so scan data is bounded rather than
# timed.
set_max_delay 625.0 -ignore_clock_latency -from $scan_data
set_false_path -hold -from $scan_data
set_max_delay 625.0 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asserted asynchronously and released through a synchronizer
# in each domain. core_rst_n also gates tx_valid directly.
set_max_delay 625.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Ring requests reach the core through a synchronized toggle and held words,
# and read data returns the same way.
set_max_delay 625.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 625.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The idle rate's half of the core clock mux meets the running half only at
# the mux's synchronizers.
set_max_delay 625.0 -ignore_clock_latency -from [get_clocks $idle_source] -to [get_clocks [list $core_source core_clk]]
set_false_path -hold -from [get_clocks $idle_source] -to [get_clocks [list $core_source core_clk]]
set_max_delay 625.0 -ignore_clock_latency -from [get_clocks [list $core_source core_clk]] -to [get_clocks $idle_source]
set_false_path -hold -from [get_clocks [list $core_source core_clk]] -to [get_clocks $idle_source]
