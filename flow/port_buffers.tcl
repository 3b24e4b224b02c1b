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

global_route -start_incremental
set added 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads] || [llength [lmap pin $loads { expr {[is_repeater $pin] ? [continue] : $pin} }]] == 0} continue
  insert_buffer -buffer_cell $port_buffer -net $net -buffer_name port_buffer -net_name port_buffered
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
puts "port_buffers.tcl: $added input ports buffered again"
