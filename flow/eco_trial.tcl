# ============================================================================
# eco_trial.tcl   Trial of a metal-only change on the routed layout
# ============================================================================
# Lakeshore-TPG Specification, section 5.4. Takes one spare NAND2 and one
# spare flip-flop of the credit gate's first cluster into use: the flip-flop
# registers the NAND of the two credit-gate register outputs nearest the
# cluster, and stays on its scan chain. No cell is added, moved or resized;
# only the nets whose pins change are routed again. The trial is not part of
# the release.

read_db $::env(TRIAL_DB)

set block [ord::get_db_block]
set_thread_count $::env(TRIAL_THREADS)

# ----------------------------------------------------------------------------
# Spares of the trial
# ----------------------------------------------------------------------------
set fh [open $::env(TRIAL_PLAN)]
set cluster ""
foreach line [split [read $fh] \n] {
  if {[lindex $line 1] eq "credit"} { set cluster [lindex $line 0]; break }
}
close $fh
if {$cluster eq ""} { utl::error FLW 971 "eco_trial.tcl: no credit-gate cluster in $::env(TRIAL_PLAN)" }

set gate [$block findInst ${cluster}_nand2_0]
set flop [$block findInst ${cluster}_dff_0]
if {$gate eq "NULL" || $flop eq "NULL"} { utl::error FLW 972 "eco_trial.tcl: spares of $cluster missing" }

# The two credit-gate registers nearest the gate
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
lassign [centre $gate] gx gy
set sources {}
foreach inst [$block getInsts] {
  if {![string match u_back.u_credit.* [$inst getName]]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  lappend sources [list [expr {abs($x - $gx) + abs($y - $gy)}] $inst]
}
set sources [lrange [lsort -integer -index 0 $sources] 0 1]
if {[llength $sources] < 2} { utl::error FLW 973 "eco_trial.tcl: too few credit-gate registers" }

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/global_route_layers.tcl
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  touch $net
}

$gate setDoNotTouch 0
set made [odb::dbNet_create $block eco_trial_nand]
reconnect [$gate findITerm Y] $made
foreach pin {A B} item $sources {
  set source_net [[[lindex $item 1] findITerm QN] getNet]
  reconnect [$gate findITerm $pin] $source_net
  puts [format "eco_trial.tcl: %s/%s from %s/QN, %.1f um away" [$gate getName] $pin [[lindex $item 1] getName] \
    [ord::dbu_to_microns [lindex $item 0]]]
}
$flop setDoNotTouch 0
reconnect [$flop findITerm D] $made
$flop setDoNotTouch 1
$gate setDoNotTouch 1

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts [format "eco_trial.tcl: %s and %s taken into use, %d nets routed again: %s" [$gate getName] [$flop getName] \
  [dict size $touched] [lsort [dict keys $touched]]]

global_route -end_incremental
detailed_route -output_drc $::env(TRIAL_DRC) -droute_end_iter 64 -verbose 1
if {[file size $::env(TRIAL_DRC)] > 0} { utl::error FLW 974 "eco_trial.tcl: the router left faults, see $::env(TRIAL_DRC)" }

write_db $::env(TRIAL_OUT)
