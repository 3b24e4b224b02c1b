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
set margin $::env(ECO_MARGIN)
set out [open $::env(ECO_LIST) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  puts $out [format "%s %.2f" [get_full_name $pin] $slack]
  incr count
}
close $out
puts [format "hold_eco_find.tcl: %s, %d endpoints under %.1f ps, worst hold %.2f ps" \
  $::env(ECO_MODE) $count $margin [worst_slack -min]]
