# ============================================================================
# check_route.tcl   Router faults and slack of the routed layout
# ============================================================================
# Reads the router's fault reports (detailed routing and the hold ECO) and
# the flow's slack report of every mode and corner; exits with 1 on a fault,
# a negative slack or a report that is missing or cannot be read.
# Run as: tclsh check_route.tcl 'FAULT_REPORT ...' SLACK_REPORT

set failures 0
proc result {ok name detail} {
  if {!$ok} { incr ::failures }
  puts [format "%-4s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

lassign $argv fault_reports slack_report

# ----------------------------------------------------------------------------
# Router faults
# ----------------------------------------------------------------------------
foreach fault_report $fault_reports {
  set name "router_faults.[file rootname [file tail $fault_report]]"
  if {[catch {
    set stream [open $fault_report]
    set faults [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    result [expr {$faults == 0}] $name "$faults left after detailed routing"
  } message]} { result 0 $name "cannot run: $message" }
}

# ----------------------------------------------------------------------------
# Slack by scene
# ----------------------------------------------------------------------------
if {[catch {
  set stream [open $slack_report]
  set text [read $stream]
  close $stream
  set scenes 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> scene setup setup_total hold hold_total]} continue
    incr scenes
    result [expr {$setup >= 0 && $hold >= 0}] "slack.$scene" [format "setup %.1f ps, hold %.1f ps" $setup $hold]
  }
  if {$scenes == 0} { result 0 slack "no scene in $slack_report" }
} message]} { result 0 slack "cannot run: $message" }

puts [expr {$failures ? "check_route: $failures checks failed" : "check_route: all checks passed"}]
exit [expr {$failures ? 1 : 0}]
