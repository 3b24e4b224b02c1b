# ============================================================================
# tpg_names.sdc   Periods, clock pins and port groups
# ============================================================================
# Times in ps, capacitances in fF, as in the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Periods
# ----------------------------------------------------------------------------
set period_g3    625.0
set period_g2   1000.0
set period_cap  1250.0
set period_ring 4000.0
set period_scan 10000.0

# ----------------------------------------------------------------------------
# Clock structure
# ----------------------------------------------------------------------------
set core_root     [get_pins u_clkrst.u_core_test_mux.u_mux/Y]
set g3_branch     [get_pins u_clkrst.u_g3_gate.u_icg/GCLK]
set g2_branch     [get_pins u_clkrst.u_g2_gate.u_icg/GCLK]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set tx_outputs    [get_ports {tx_data[*] tx_dw_valid[*] tx_sop tx_eop tx_valid tx_seq[*] tx_lcrc[*] tx_beat}]
set rx_inputs     [get_ports {tx_ready rx_*}]
set ring_inputs   [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs  [get_ports {ring_out_data[*] ring_out_frame}]
set cap_inputs    [get_ports {cap_in_data[*]}]
set cap_outputs   [get_ports {cap_out_data[*]}]
set scan_inputs   [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs  [get_ports {scan_out[*]}]
set reset_inputs  [get_ports {core_rst_n ring_rst_n}]
