# ============================================================================
# check_clocks.tcl   Clock insertion, skew and macro lead
# ============================================================================
# One mode at one corner a session. Prints one line per check and exits with
# 1 if any check fails or cannot run.

set insertion_limit 380.0
set skew_limit       60.0
set lead_limit       25.0
set checked_clocks  {core_clk cap_clk}

set failures 0
proc result {ok name detail} {
  if {!$ok} { incr ::failures }
  puts [format "%-4s  %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)

# Port budgets count from the built tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extracted parasitics once routed, else the placement estimate with clock
# wires on M5, where the router puts the tree.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} else {
  source $::env(CHECK_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "check_clocks: mode $mode, corner $corner, $parasitics"

# ----------------------------------------------------------------------------
# Clock arrival at every sink
# ----------------------------------------------------------------------------
# Sinks are the clock pins of flip-flops and macros that the clock reaches.
# Arrivals are those of the rising edge and include the source latency, so
# they count from the source pin.
proc clock_of {pin} {
  lmap clock [get_property $pin clocks] { get_name $clock }
}

set block [ord::get_db_block]
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macro" : "flop"}]
  foreach clock [clock_of $pin] {
    if {$clock ni $checked_clocks} continue
    dict lappend sinks $clock [list $kind [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

# Macros that all_registers leaves out, found by their clock pin
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name "[$inst getName]/clk"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    result 0 macro_clock "no clock pin $name"
    continue
  }
  foreach clock [clock_of $pin] {
    if {$clock ni $checked_clocks} continue
    if {[dict exists $sinks $clock] && [lsearch -index 1 [dict get $sinks $clock] $name] >= 0} continue
    dict lappend sinks $clock [list macro $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

# ----------------------------------------------------------------------------
# Checks by clock
# ----------------------------------------------------------------------------
# The source port of a clock, or for a generated clock the clocks that enter
# the cell of its source pin
proc source_of {clock} {
  set root [lindex [get_property [get_clocks $clock] sources] 0]
  if {![get_property [get_clocks $clock] is_generated]} { return [get_full_name $root] }
  set inputs [get_pins -of_objects [get_cells -of_objects $root] -filter "direction == input"]
  set names {}
  foreach pin $inputs { lappend names {*}[clock_of $pin] }
  join [lsort -unique $names] " and "
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

foreach clock $checked_clocks {
  if {![dict exists $sinks $clock]} {
    result 0 "$clock.sinks" "no sink carries $clock"
    continue
  }
  set late  [lmap sink [dict get $sinks $clock] { lindex $sink 2 }]
  set early [lmap sink [dict get $sinks $clock] { lindex $sink 3 }]
  if {"" in $late || "" in $early || "INF" in $late || "-INF" in $early} {
    result 0 "$clock.arrival" "a sink has no arrival"
    continue
  }
  set source [source_of $clock]

  set insertion [tcl::mathfunc::max {*}$late]
  set worst [lindex [lsort -real -decreasing -index 2 [dict get $sinks $clock]] 0 1]
  result [expr {$insertion < $insertion_limit}] "$clock.insertion" \
    [format "%.1f ps from %s at %s (limit %.0f)" $insertion $source $worst $insertion_limit]

  set skew [expr {max([spread $late], [spread $early])}]
  result [expr {$skew < $skew_limit}] "$clock.skew" \
    [format "%.1f ps over %d sinks, late %.1f to %.1f ps (limit %.0f)" $skew [llength $late] \
      [tcl::mathfunc::min {*}$late] $insertion $skew_limit]

  # A macro leads when its clock comes before the mean of the flip-flops.
  set flops  [lmap sink [dict get $sinks $clock] { expr {[lindex $sink 0] eq "flop" ? [lindex $sink 2] : [continue]} }]
  set macros [lmap sink [dict get $sinks $clock] { expr {[lindex $sink 0] eq "macro" ? [lindex $sink 2] : [continue]} }]
  if {[llength $macros] && [llength $flops]} {
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set lead [expr {$mean - [tcl::mathfunc::min {*}$macros]}]
    set lag  [expr {[tcl::mathfunc::max {*}$macros] - $mean}]
    result [expr {$lead <= $lead_limit}] "$clock.macro_lead" \
      [format "%.1f ps before the mean of %d flip-flops, %d macros, latest %.1f ps after (limit %.0f)" \
        $lead [llength $flops] [llength $macros] $lag $lead_limit]
  }
}

puts [expr {$failures ? "check_clocks: $failures checks failed" : "check_clocks: all checks passed"}]
exit [expr {$failures ? 1 : 0}]
