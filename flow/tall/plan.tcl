# ============================================================================
# plan.tcl   Floorplan dimensions of the tall outline
# ============================================================================
# Strips, channels, grid and helpers are those of the tpg level.

source [file join [file dirname [info script]] .. plan.tcl]

# Core width over height, 1:1.4
set core_aspect [expr {1.0 / 1.4}]

# Least core that holds the macro plan. Across: the north band of four
# pattern pairs, or the south band of replay wall, index channel, index
# column and two script pairs. Up: the wall, the middle band and the north
# band.
set middle_band 40.0

proc plan_minimum {} {
  global west_strip east_strip channel north_channel middle_band script_channel
  lassign [macro_size fakeram_256x64]  narrow_width narrow_height
  lassign [macro_size fakeram_256x128] wide_width wide_height
  set pair  [expr {2 * $wide_width + $north_channel}]
  set wall  [expr {4 * $narrow_width + 2 * $channel}]
  set north [expr {$west_strip + 4 * $pair + $east_strip}]
  set south [expr {$west_strip + $wall + $channel + 4.0 + $narrow_width + 2 * (2 * $wide_width + $script_channel)}]
  list [expr {max($north, $south)}] [expr {4 * $narrow_height + $middle_band + $wide_height}]
}

# Pin channels of the script store pairs. At 9.2 um they leave the index
# channel 14.16 um wide, wider than a facing pair's channel plus both halos,
# as the floorplan check asks of a channel that faces a macro's back.
set script_channel 9.2

# Core clock mux south of the centroid of its sinks
set mux_shift_south 50.0

# ----------------------------------------------------------------------------
# Pin interfaces
# ----------------------------------------------------------------------------
# The edges of the tpg level, in the same order. The link layer and capture
# input spread over the long west edge. The capture bus crosses at the height
# of the north band, over its macros on M6, and leaves the middle band to the
# logic: level with the middle band, its first placement put 44 gcell edges
# over capacity there. The ring pins stand over the gap east of the north
# band, where the ring node is placed.
set pin_interfaces {
  left   0.06 0.32 {tx_valid tx_clk tx_data* tx_dw_valid* tx_sop tx_eop tx_beat tx_seq* tx_lcrc*}
  left   0.34 0.56 {tx_ready rx_ph_limit* rx_nph_limit* rx_cplh_limit* rx_pd_limit* rx_npd_limit*
                    rx_cpld_limit* rx_ack_valid rx_ack_nak rx_ack_seq* rx_tag_valid* rx_tag0* rx_tag1*
                    rx_trigger*}
  left   0.70 0.71 {cap_clk}
  left   0.72 0.97 {cap_in_data*}
  right  0.72 0.97 {cap_out_data*}
  top    0.86 0.97 {ring_in_data* ring_in_frame ring_clk ring_rst_n ring_out_frame ring_out_data*}
  bottom 0.04 0.20 {core_rst_n scan_in* scan_en test_mode}
  bottom 0.80 0.96 {scan_out*}
}
