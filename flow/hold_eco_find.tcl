# ============================================================================
# hold_eco_find.tcl   Hold misses of one mode at one corner
# ============================================================================
# The routed layout is timed as at sign-off: one mode and one corner a
# session, extracted parasitics, port budgets from the built tree.

foreach lef $::env(ECO_LEFS) { read_lef $lef }
foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_def $::env(ECO_DEF)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# ----------------------------------------------------------------------------
# Endpoints under the margin
# ----------------------------------------------------------------------------
# Paths from an input port timed against scan_clk's own registers get a
# wider margin. Their budget counts from a reference register near the mean
# clock arrival, and in shift at FF this timer chose one 8.7 ps later than
# sign-off's on the same layout (10.4 ps on that of record R20, whose 15 ps
# left a capture input at 4.6 ps). Other ports keep the margin of the
# registers, because their buffers would also delay functional paths (an
# Ack input missed setup in gen2 by 2.6 ps with one).
set margin      $::env(ECO_MARGIN)
set port_margin $::env(ECO_PORT_MARGIN)
set out [open $::env(ECO_LIST) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max [expr {max($margin, $port_margin)}]] {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set start_clock [get_property $path startpoint_clock]
  set from_port [expr {[string first / $start] < 0 && [llength [get_ports -quiet $start]] > 0
                       && $start_clock ne "" && [get_name $start_clock] in $::env(ECO_PORT_CLOCKS)}]
  set need [expr {$from_port ? $port_margin : $margin}]
  if {$slack >= $need} continue
  puts $out [format "%s %.2f %.1f" [get_full_name $pin] $slack $need]
  incr count
}
close $out
puts [format "hold_eco_find.tcl: %s, %d endpoints under %.1f ps (%.1f ps from ports), worst hold %.2f ps" \
  $::env(ECO_MODE) $count $margin $port_margin [worst_slack -min]]
