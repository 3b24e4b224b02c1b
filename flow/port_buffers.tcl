# ============================================================================
# port_buffers.tcl   A buffer behind every switching input port
# ============================================================================
# Repairs that rebuild logic can take an input port's buffer out and tie the
# port to gates (tx_ready, seen after global routing). Each such port gets a
# buffer back, and the changes are routed incrementally.

set port_buffer BUFx4_ASAP7_75t_R

# Clock ports of every mode keep their trees as built.
set clock_ports {}
foreach mode {gen2 shift gen3} {
  set_mode $mode
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
}

proc is_repeater {pin} {
  regexp {^(BUF|INV|HB)} [get_name [get_property [get_cells -of_objects $pin] liberty_cell]]
}

# A port whose first repeater lies more than 100 um from its pin gets a
# buffer at the pin too. The Liberty view sees only the pin's capacitance
# where flat timing sees the whole wire, and a 114 um input wire across the
# replay wall put the view 25 ps off flat timing (record R26). Buffering
# every input beyond 40 um crowded the west strip and cost 17 ps of setup.
set port_reach 100.0
set block [ord::get_db_block]

proc nearest_load {port loads} {
  set box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach pin $loads {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] load_x load_y
    set distance [ord::dbu_to_microns [expr {abs($load_x - $x) + abs($load_y - $y)}]]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  list $nearest [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

global_route -start_incremental
set added 0
set far 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads]} continue
  if {[llength [lmap pin $loads { expr {[is_repeater $pin] ? [continue] : $pin} }]] == 0} {
    lassign [nearest_load $port $loads] distance x y
    if {$distance <= $port_reach} continue
    insert_buffer -buffer_cell $port_buffer -net $net -buffer_name port_buffer -net_name port_buffered -location [list $x $y]
    incr far
  } else {
    insert_buffer -buffer_cell $port_buffer -net $net -buffer_name port_buffer -net_name port_buffered
  }
  incr added
}

# test_mode is held by case analysis in every mode, so no repair buffers its
# net, which runs to the four test multiplexers across the die. The net is
# repaired once with its case lifted in this mode.
set held_ports [get_ports test_mode]
unset_case_analysis $held_ports
repair_design
set_case_analysis 0 $held_ports

detailed_placement
global_route -end_incremental
puts "port_buffers.tcl: $added input ports buffered, $far of them at the pin for a far first repeater"
