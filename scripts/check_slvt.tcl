# ============================================================================
# check_slvt.tcl   Share of SLVT cells in a layout
# ============================================================================
# Counts standard cells, taps and fill aside, and exits with 1 over the limit
# or when the layout cannot be read.

set slvt_limit 28.0

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)

set cells 0
set slvt 0
set clock_slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  incr cells
  if {![string match *_ASAP7_75t_SL [$master getName]]} continue
  incr slvt
  if {[string match clkbuf* [$inst getName]]} { incr clock_slvt }
}
if {$cells == 0} {
  puts "FAIL  slvt_share       no standard cell in [file tail $::env(CHECK_DEF)]"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set ok [expr {$share <= $slvt_limit}]
puts [format "%s  slvt_share       %.1f%% of %d cells, %d of them in clock trees (limit %.0f%%)" \
  [expr {$ok ? "PASS" : "FAIL"}] $share $cells $clock_slvt $slvt_limit]
exit [expr {$ok ? 0 : 1}]
