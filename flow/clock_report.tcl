# ============================================================================
# clock_report.tcl   Slack of every mode and corner after a repair
# ============================================================================

# Extracted parasitics once routed, the global routes after global routing,
# else the placement.
if {![info exists ::env(STAGE_REPORT)]} {
  set report $::env(REPORTS_DIR)/4_cts_timing.rpt
  estimate_parasitics -placement
} elseif {[info exists ::env(STAGE_PARASITICS)]} {
  set report $::env(REPORTS_DIR)/$::env(STAGE_REPORT)
} else {
  set report $::env(REPORTS_DIR)/$::env(STAGE_REPORT)
  estimate_parasitics -global_routing
}

set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

set out [open $report w]
puts $out [format "cells            %d" $cells]
puts $out [format "slvt_share_pct   %.1f" [expr {100.0 * $slvt / $cells}]]
puts $out [format "%-12s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
foreach scene [sta::scenes] {
  set name [$scene name]
  puts $out [format "%-12s %10.1f %12.1f %10.1f %12.1f" $name \
    [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
    [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}
close $out

foreach scene [sta::scenes] {
  report_checks -path_delay max -scene [$scene name] -format end -group_path_count 10 -digits 1 >> $report
  report_checks -path_delay min -scene [$scene name] -format end -group_path_count 10 -digits 1 >> $report
}
report_clock_skew -digits 1 >> $report
