# ============================================================================
# place_report.tcl   Size and slow-corner timing after placement
# ============================================================================

set report $::env(REPORTS_DIR)/3_place_timing.rpt
estimate_parasitics -placement

set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set out [open $report w]
puts $out [format "cells            %d" $cells]
puts $out [format "cell_area_um2    %.1f" $area]
puts $out [format "setup_wns_ps     %.1f" [sta::worst_slack -max -corner slow]]
puts $out [format "setup_tns_ps     %.1f" [sta::total_negative_slack -max -corner slow]]
close $out

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay max -corner slow -format end -group_path_count 40 -digits 1 >> $report
