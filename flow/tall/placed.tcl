# ============================================================================
# placed.tcl   Steps after the first global placement, tall outline
# ============================================================================
# The steps of the tpg level, then the core clock mux moves south of the
# centroid of its sinks, toward its source pins.

source $::env(FLOW_SCRIPTS)/placed.tcl

# ----------------------------------------------------------------------------
# Core clock mux
# ----------------------------------------------------------------------------
# The centroid lies 159 um north of the south edge, and the source wire up
# to the mux is one unbranched segment, 33 ps slower than tpg's 74 um at SS
# (placement estimate). The branched tree below the mux gains less than
# that by the same distance, so the mux and the flip-flops of its two source
# domains move south of the centroid, over the index channel. The source
# pins below them then stand clear of the macros, and scan_clk, which the
# repairs buffer as data, reaches the core test multiplexer over free rows.
source $::env(FLOW_PLAN)

set block [ord::get_db_block]
set wall_east 0
set table_west 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  if {[string match *u_replay* [$inst getName]]} {
    set wall_east [expr {max($wall_east, [$box xMax])}]
  } else {
    set table_west [$box xMin]
  }
}
if {$table_west <= $wall_east} { utl::error FLW 905 "placed.tcl: no index channel between the wall and the table" }
set mux_x [expr {($wall_east + $table_west) / 2}]

set mux_cells {}
foreach inst [$block getInsts] {
  foreach pattern {
    u_clkrst.u_g3_gate.* u_clkrst.u_g2_gate.* u_clkrst.u_core_or.* u_clkrst.u_core_test_mux.*
    u_clkrst.u_g3_test_mux.* u_clkrst.u_g2_test_mux.* u_clkrst.u_ring_test_mux.*
  } {
    if {[string match $pattern [$inst getName]]} { lappend mux_cells $inst }
  }
}
dict for {name clocks} [register_clocks] {
  if {$clocks in {clk_g3 clk_g2}} { lappend mux_cells [$block findInst $name] }
}
set mux_cells [lsort -unique $mux_cells]
lassign [[lindex $mux_cells 0] getLocation] centre_x centre_y
set mux_y [expr {$centre_y - [ord::microns_to_dbu $mux_shift_south]}]
foreach inst $mux_cells {
  $inst setLocation $mux_x $mux_y
}

set die [$block getDieArea]
set at [expr {[ord::dbu_to_microns $mux_x] - 0.96}]
foreach name {clk_g2 clk_g3 scan_clk} {
  place_pin -pin_name $name -layer M5 -location [list $at [ord::dbu_to_microns [$die yMin]]] -force_to_die_boundary
  set at [expr {$at + 0.96}]
}
puts [format "placed.tcl: %d clock mux cells and the source clock pins to x = %.1f um, y = %.1f um, %.1f um south of the centroid" \
  [llength $mux_cells] [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y] $mux_shift_south]

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------
# In shift every register runs on scan_clk through the test multiplexer of
# its domain, and the repairs buffer scan_clk as data, so the ring and core
# trees meet in shift only as well as that buffering happens to balance
# them. In tpg the placer put the ring test multiplexer 30 um from the core
# clock mux. Here it went 100 um away, and from one placement to the next
# the ring registers were clocked up to 360 ps before the core registers in
# shift, more than hold repair can add on the ring-to-core paths within
# their 625 ps bound (record R28). The ring test multiplexer therefore
# moves with the mux (above), and the tree step keeps both in place.
#
# The capture stages then still get scan_clk 95 ps after the mean core_clk
# arrival at FF, and hold on scan_in[0], whose budget counts from that mean,
# needs more delay than its 625 ps bound leaves at SS in gen3. Three
# buffers on scan_clk ahead of the core, clk_g3, clk_g2 and ring test
# multiplexers delay those registers in shift alone, and are kept from the
# repairs.
set scan_buffer BUFx2_ASAP7_75t_R
set scan_stages 3
proc from_scan_clk {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[$net getBTermCount] > 0} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "scan_clk"}] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set net [$input getNet]
  }
  return 0
}
set scan_loads {}
foreach name {u_clkrst.u_core_test_mux.u_mux u_clkrst.u_g3_test_mux.u_mux u_clkrst.u_g2_test_mux.u_mux
              u_clkrst.u_ring_test_mux.u_mux} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [from_scan_clk [$iterm getNet]]} {
      lappend scan_loads [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
}
if {[llength $scan_loads] != 4} {
  utl::error FLW 907 "placed.tcl: found [llength $scan_loads] test multiplexer inputs on scan_clk, expected 4"
}
set location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]]
set driven $scan_loads
set scan_delays {}
for {set stage 0} {$stage < $scan_stages} {incr stage} {
  set buffer [insert_buffer -buffer_cell $scan_buffer -load_pins $driven -location $location -load_pins_on_diff_nets \
                -buffer_name scan_clk_delay -net_name scan_clk_delayed]
  lappend scan_delays $buffer
  set driven [get_pins -of_objects $buffer -filter "direction == input"]
}
foreach buffer $scan_delays {
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
puts "placed.tcl: $scan_stages buffers on scan_clk ahead of the core and ring test multiplexers"
