# ============================================================================
# clock_mux.tcl   Core clock mux at the centroid of its sinks
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sinks of core_clk
# ----------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/clock_domains.tcl
set clocks_of [register_clocks]

set sum_x 0.0
set sum_y 0.0
set sinks 0
dict for {name clocks} $clocks_of {
  if {"core_clk" ni $clocks} continue
  set box [[$block findInst $name] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr sinks
}
if {$sinks == 0} { utl::error FLW 941 "clock_mux.tcl: core_clk reaches no register" }
set centre_x [expr {round($sum_x / $sinks)}]
set centre_y [expr {round($sum_y / $sinks)}]

# ----------------------------------------------------------------------------
# Mux cells
# ----------------------------------------------------------------------------
# The gated clock path, its test multiplexers and the flip-flops of the two
# source domains move; the legalizer spreads them round the centroid.
set path_cells {
  u_clkrst.u_g3_gate.* u_clkrst.u_g2_gate.* u_clkrst.u_core_or.* u_clkrst.u_core_test_mux.*
  u_clkrst.u_g3_test_mux.* u_clkrst.u_g2_test_mux.*
}
set mux_cells {}
foreach inst [$block getInsts] {
  foreach pattern $path_cells {
    if {[string match $pattern [$inst getName]]} { lappend mux_cells $inst }
  }
}
dict for {name clocks} $clocks_of {
  if {$clocks in {clk_g3 clk_g2}} { lappend mux_cells [$block findInst $name] }
}
if {[llength $mux_cells] == 0} { utl::error FLW 942 "clock_mux.tcl: no cell of the core clock mux" }
foreach inst [lsort -unique $mux_cells] {
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Source clock pins
# ----------------------------------------------------------------------------
# clk_g2, clk_g3 and scan_clk stay on the south edge, moved under the mux.
set die [$block getDieArea]
set at [expr {[ord::dbu_to_microns $centre_x] - 0.96}]
foreach name {clk_g2 clk_g3 scan_clk} {
  place_pin -pin_name $name -layer M5 -location [list $at [ord::dbu_to_microns [$die yMin]]] -force_to_die_boundary
  set at [expr {$at + 0.96}]
}

puts [format "clock_mux.tcl: %d cells and the source clock pins to x = %.1f um, centroid of %d sinks at y = %.1f um" \
  [llength [lsort -unique $mux_cells]] [ord::dbu_to_microns $centre_x] $sinks [ord::dbu_to_microns $centre_y]]
