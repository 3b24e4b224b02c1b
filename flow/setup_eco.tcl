# ============================================================================
# setup_eco.tcl   Surplus hold buffers off setup-critical paths
# ============================================================================
# Hold buffers go in before the port buffers of global routing and before
# the hold ECO, so on a port path they can outlast their need and push it
# past its setup budget (an rx_* input and tx_ready on the layouts of
# record R31). On every path under the setup target, the hold buffers are
# taken out, the slowest first, while each path through a buffer keeps the
# hold margin in every mode at both corners without that buffer's delay.
# Where none is left, logic cells of the path take their SLVT twins.
# Only the nets of the removed buffers are routed again. The timing of a
# joined net is only estimated until it is routed, so the flow runs this
# step twice, each on the routed result of the one before.

read_db $::env(ECO_DB)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
source $::env(SET_RC_TCL)
source $::env(FLOW_SCRIPTS)/modes.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)

set target       $::env(SETUP_ECO_TARGET)
set margin       $::env(SETUP_ECO_MARGIN)
set setup_scenes {slow gen2_slow shift_slow}
set hold_scenes  {fast gen2_fast shift_fast slow gen2_slow shift_slow}

# Delay from input pin to output pin of one instance along a path
proc stage_delay {path name} {
  set input ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq "$name/A"} { set input [get_property $point arrival] }
    if {$pin eq "$name/Y" && $input ne ""} { return [expr {[get_property $point arrival] - $input}] }
  }
  return ""
}

# Smallest hold slack over every scene once the buffer's delay is gone
proc hold_left {name} {
  set worst ""
  foreach scene $::hold_scenes {
    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $scene \
                 -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    set delay [stage_delay $path $name]
    if {$delay eq ""} { return "" }
    set left [expr {[get_property $path slack] - $delay}]
    if {$worst eq "" || $left < $worst} { set worst $left }
  }
  return $worst
}

# Where no hold buffer is left on the path, the slowest RVT or LVT logic
# cell of the path takes its SLVT twin, which has the same footprint and
# pins, so no wire changes. The hold test takes half the cell's delay off,
# more than the twin gains (about a third at SS).
proc swap_faster {path endpoint slack} {
  set block [ord::get_db_block]
  set best ""
  set best_delay 0.0
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {![regexp {^(.*)/Y$} $pin -> name] || [dict exists $::tried $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base] || [regexp {^(SDF|DFF|ICG|TIE)} $base]} continue
    set delay [stage_delay_any $path $name]
    if {$delay ne "" && $delay > $best_delay} { set best $name; set best_delay $delay; set best_base $base }
  }
  if {$best eq ""} { return 0 }
  dict set ::tried $best 1
  set left [hold_left_any $best]
  if {$left eq "" || $left < $::margin} {
    puts [format "setup_eco.tcl: %-16s kept, hold would leave %s ps" $best [expr {$left eq "" ? "?" : [format %.2f $left]}]]
    return 1
  }
  replace_cell $best ${best_base}_ASAP7_75t_SL
  lappend ::swapped $best
  puts [format "setup_eco.tcl: %-16s to SLVT, %6.2f ps on %s at %.2f ps, hold keeps %.2f ps" \
    $best $best_delay $endpoint $slack $left]
  return 1
}

# As stage_delay and hold_left, from the latest input pin of any cell
proc stage_delay_any {path name} {
  set input ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {[string first "$name/" $pin] == 0 && $pin ne "$name/Y"} { set input [get_property $point arrival] }
    if {$pin eq "$name/Y" && $input ne ""} { return [expr {[get_property $point arrival] - $input}] }
  }
  return ""
}

proc hold_left_any {name} {
  set worst ""
  foreach scene $::hold_scenes {
    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $scene \
                 -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    set delay [stage_delay_any $path $name]
    if {$delay eq ""} { return "" }
    set left [expr {[get_property $path slack] - 0.5 * $delay}]
    if {$worst eq "" || $left < $worst} { set worst $left }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
set block   [ord::get_db_block]
set removed {}
set swapped {}
set nets    {}
set tried   [dict create]

set paths [find_timing_paths -path_delay max -scenes $setup_scenes -group_path_count 100000 \
             -endpoint_path_count 1 -slack_max $target -sort_by_slack]
puts [format "setup_eco.tcl: %d endpoints under %.1f ps, worst %.2f ps" [llength $paths] $target \
  [worst_slack -max]]
if {![llength $paths]} {
  puts "setup_eco.tcl: no endpoint under the target, layout unchanged"
  set report [open $::env(ECO_DRC) w]
  puts $report "# setup_eco.tcl routed no net"
  close $report
  write_db $::env(ECO_OUT)
  exit 0
}

set_thread_count $::env(ECO_THREADS)
source $::env(FLOW_SCRIPTS)/global_route_layers.tcl
remove_fillers
global_route -start_incremental

# Paths are found again for each endpoint, because a removal deletes pins
# that the first search holds.
set endpoints [lmap path $paths { get_full_name [get_property $path endpoint] }]
foreach endpoint $endpoints {
  set to [get_pins -quiet $endpoint]
  if {![llength $to]} { set to [get_ports $endpoint] }
  while {1} {
    set path [lindex [find_timing_paths -to $to -path_delay max -scenes $setup_scenes -group_path_count 1] 0]
    set slack [get_property $path slack]
    if {$slack >= $target} break
    set best ""
    set best_delay 0.0
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {![regexp {^((eco_)?hold[0-9_]*)/A$} $pin -> name] || [dict exists $tried $name]} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set delay [stage_delay $path $name]
      if {$delay ne "" && $delay > $best_delay} { set best $name; set best_delay $delay }
    }
    if {$best eq ""} {
      if {![swap_faster $path $endpoint $slack]} break
      continue
    }
    dict set tried $best 1
    set left [hold_left $best]
    if {$left eq "" || $left < $margin} {
      puts [format "setup_eco.tcl: %-16s kept, hold would leave %s ps" $best [expr {$left eq "" ? "?" : [format %.2f $left]}]]
      continue
    }
    foreach iterm [[$block findInst $best] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
    }
    remove_buffers [get_cells $best]
    lappend removed $best
    puts [format "setup_eco.tcl: %-16s removed, %6.2f ps off %s at %.2f ps, hold keeps %.2f ps" \
      $best $best_delay $endpoint $slack $left]
  }
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set routed 0
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr routed
}
global_route -end_incremental
if {[llength $removed]} {
  detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
  if {[file size $::env(ECO_DRC)] > 0} { utl::error FLW 971 "setup_eco.tcl: the router left faults, see $::env(ECO_DRC)" }
} else {
  set report [open $::env(ECO_DRC) w]
  puts $report "# setup_eco.tcl routed no net"
  close $report
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_OUT)
puts [format "setup_eco.tcl: %d buffers removed, %d nets routed again, %d cells to SLVT" [llength $removed] $routed \
  [llength $swapped]]
