# ============================================================================
# hold_eco.tcl   Hold buffers on the routed layout
# ============================================================================
# The repairs before routing see every mode at both corners in one session,
# where the port budgets of a mode come from a reference register chosen
# over both corners. Sign-off times one corner a session, so a few inputs
# can end a few picoseconds under zero at the fast corner. Each endpoint
# that hold_eco_find.tcl lists under the margin gets buffers ahead of its
# pin, and only the changed nets are routed again.

read_db $::env(ECO_DB)
foreach lib $::env(ECO_LIBS) { read_liberty $lib }

set block [ord::get_db_block]
set buffer_cell $::env(ECO_BUFFER)
set step        $::env(ECO_STEP)

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# The largest shortfall of each pin against its margin over every mode
set deficit [dict create]
foreach list $::env(ECO_LISTS) {
  set in [open $list]
  while {[gets $in line] >= 0} {
    if {[scan $line "%s %f %f" pin slack need] != 3} { utl::error FLW 961 "hold_eco.tcl: unreadable line in $list: $line" }
    set short [expr {$need - $slack}]
    if {![dict exists $deficit $pin] || $short > [dict get $deficit $pin]} { dict set deficit $pin $short }
  }
  close $in
}

if {![dict size $deficit]} {
  puts "hold_eco.tcl: no endpoint under its margin, layout unchanged"
  write_db $::env(ECO_OUT)
  exit 0
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
set locations [dict create]
foreach inst [$block getInsts] { dict set locations [$inst getName] [$inst getLocation] }

set_thread_count $::env(ECO_THREADS)
source $::env(FLOW_SCRIPTS)/global_route_layers.tcl
remove_fillers
global_route -start_incremental

set added 0
dict for {pin short} $deficit {
  set parts [split $pin /]
  if {[llength $parts] < 2} {
    utl::warn FLW 962 "hold_eco.tcl: $pin is a port and is left to the repairs before routing"
    continue
  }
  set inst [$block findInst [join [lrange $parts 0 end-1] /]]
  if {$inst eq "NULL"} { utl::error FLW 963 "hold_eco.tcl: no instance for $pin" }
  lassign [$inst getLocation] x y
  set count [expr {max(1, int(ceil($short / $step)))}]
  # A kept spare flip-flop is freed while its scan input gets the buffer.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $buffer_cell -buffer_name eco_hold \
      -net_name eco_hold -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  $inst setDoNotTouch $kept
  incr added $count
  puts [format "hold_eco.tcl: %-56s %7.2f ps short, %d buffers" $pin $short $count]
}

# Only the new buffers and the cells that legalizing moved are routed again.
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts [format "hold_eco.tcl: %d buffers, %d nets routed again" $added [dict size $touched]]

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
if {[file size $::env(ECO_DRC)] > 0} { utl::error FLW 964 "hold_eco.tcl: the router left faults, see $::env(ECO_DRC)" }

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_OUT)
