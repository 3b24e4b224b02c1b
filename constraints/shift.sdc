# ============================================================================
# shift.sdc   Scan mode, every tree on scan_clk
# ============================================================================
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir tpg_names.sdc]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period $period_scan [get_ports scan_clk]
set_clock_uncertainty -setup [expr {0.03 * $period_scan}] [get_clocks scan_clk]
set_clock_uncertainty -hold  10.0 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
# The core tree starts at the mux's test multiplexer, which passes scan_clk.
create_generated_clock -name core_clk -source [get_ports scan_clk] -master_clock scan_clk \
    -divide_by 1 -combinational $core_root
set_clock_uncertainty -setup [expr {0.03 * $period_scan}] [get_clocks core_clk]
set_clock_uncertainty -hold  10.0 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# clk_g3 and clk_g2
# ----------------------------------------------------------------------------
# Both still reach the clock gates of the core clock mux, whose enables come
# from flip-flops on scan_clk.
create_clock -name clk_g3 -period $period_g3 [get_ports clk_g3]
set_clock_uncertainty -setup [expr {0.03 * $period_g3}] [get_clocks clk_g3]
set_clock_uncertainty -hold  10.0 [get_clocks clk_g3]

create_clock -name clk_g2 -period $period_g2 [get_ports clk_g2]
set_clock_uncertainty -setup [expr {0.03 * $period_g2}] [get_clocks clk_g2]
set_clock_uncertainty -hold  10.0 [get_clocks clk_g2]

# ----------------------------------------------------------------------------
# tx_clk
# ----------------------------------------------------------------------------
create_generated_clock -name tx_clk -source $core_root -master_clock core_clk \
    -divide_by 1 -combinational [get_ports tx_clk]
set_clock_uncertainty -setup [expr {0.03 * $period_scan}] [get_clocks tx_clk]
set_clock_uncertainty -hold  10.0 [get_clocks tx_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan mode: every test multiplexer passes scan_clk. scan_en stays free, so
# that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir tpg_environment.sdc]

# ----------------------------------------------------------------------------
# Ports (scan_clk)
# ----------------------------------------------------------------------------
# The tester drives and samples every port on scan_clk. Budgets count from
# the mean arrival at the port registers: the link layer ports and the scan
# ports count from core_clk, which is scan_clk behind the mux in this mode
# and ends or starts 12 of the 16 chains, the ring and capture ports from
# scan_clk's own registers. core_rst_n reaches only core_clk registers and
# tx_valid, so it counts from core_clk, and ring_rst_n from scan_clk.
source /opt/signoff/sdc.tcl

set scan_edge [at_mean_arrival scan_clk]
set core_edge [at_mean_arrival core_clk]

set core_inputs  [concat $rx_inputs $scan_inputs [get_ports core_rst_n]]
set core_outputs [concat $tx_outputs $scan_outputs]
set_input_delay  {*}$core_edge -max [expr {0.40 * $period_scan}] $core_inputs
set_input_delay  {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $period_scan}] $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

set side_inputs  [concat $ring_inputs $cap_inputs [get_ports ring_rst_n]]
set side_outputs [concat $ring_outputs $cap_outputs]
set_input_delay  {*}$scan_edge -max [expr {0.40 * $period_scan}] $side_inputs
set_input_delay  {*}$scan_edge -min 0.0 $side_inputs
set_output_delay {*}$scan_edge -max [expr {0.40 * $period_scan}] $side_outputs
set_output_delay {*}$scan_edge -min 0.0 $side_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The enables of the rate clock gates come from flip-flops on scan_clk, and
# the gated clocks are deselected in this mode.
set_max_delay 625.0 -ignore_clock_latency -from [get_clocks {scan_clk core_clk}] -to [get_clocks {clk_g3 clk_g2}]
set_false_path -hold -from [get_clocks {scan_clk core_clk}] -to [get_clocks {clk_g3 clk_g2}]
