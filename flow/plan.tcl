# ============================================================================
# plan.tcl   Floorplan dimensions shared by the floorplan scripts
# ============================================================================

# Core width over height at the starting utilization
set core_aspect    1.6

# Strips for the port registers and the first capture stage (west) and the
# second capture stage (east)
set west_strip    12.96
set east_strip     8.64

# Pin channels between facing macros of the replay wall and of the north
# row; macro groups abut back to back
set channel       10.0
set north_channel  9.4

# Placement grid: sites in x, rows and M4 tracks together in y
set grid_x       0.054
set grid_y       2.16

proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap    {value step} { expr {round($value / $step) * $step} }

# Macro sizes: the height snapped up to rows, the width exact, because back
# to back macros must touch. A gap under the M4 spacing between their
# obstructions is a spacing fault that the router cannot mend.
proc macro_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] \
       [snap_up [ord::dbu_to_microns [$master getHeight]] $::grid_y]
}

# Least core that holds the macro plan: replay wall and north row side by
# side, north row over the south-edge macros.
proc plan_minimum {} {
  global west_strip east_strip channel north_channel
  lassign [macro_size fakeram_256x64]  narrow_width narrow_height
  lassign [macro_size fakeram_256x128] wide_width wide_height
  set wall  [expr {4 * $narrow_width + 2 * $channel}]
  set north [expr {5 * (2 * $wide_width + $north_channel)}]
  set width [expr {$west_strip + $wall + $north + $east_strip}]
  set height [expr {max(4 * $narrow_height, 2 * $wide_height + 20.0)}]
  list $width $height
}

# ----------------------------------------------------------------------------
# Pin interfaces
# ----------------------------------------------------------------------------
# Each entry: edge, first and last fraction of the edge, name patterns in order.
# core_rst_n and tx_valid meet at the south-west corner, because the reset
# takes tx_valid down within the Gen2 output budget. tx_ready stands next to
# the transmit group, whose registers it enables.
set pin_interfaces {
  left   0.06 0.32 {tx_valid tx_clk tx_data* tx_dw_valid* tx_sop tx_eop tx_beat tx_seq* tx_lcrc*}
  left   0.34 0.56 {tx_ready rx_ph_limit* rx_nph_limit* rx_cplh_limit* rx_pd_limit* rx_npd_limit*
                    rx_cpld_limit* rx_ack_valid rx_ack_nak rx_ack_seq* rx_tag_valid* rx_tag0* rx_tag1*
                    rx_trigger*}
  left   0.58 0.59 {cap_clk}
  left   0.60 0.96 {cap_in_data*}
  right  0.60 0.96 {cap_out_data*}
  top    0.60 0.80 {ring_in_data* ring_in_frame ring_clk ring_rst_n ring_out_frame ring_out_data*}
  bottom 0.04 0.20 {core_rst_n scan_in* scan_en test_mode}
  bottom 0.80 0.96 {scan_out*}
}
