# ============================================================================
# port_budgets.tcl   Port budget offsets of one mode at one corner
# ============================================================================

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# The mode's constraints as the sign-off reads them, drivers and loads
# included, so that each reference pin's arrival is the flat one.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

write_sdc -digits 4 $::env(VIEWS_RAW_SDC)

# ----------------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------------
# Each port budget that counts from a register's clock pin is written with
# the clock's early and late arrival at that pin.
set raw [open $::env(VIEWS_RAW_SDC)]
set text [read $raw]
close $raw

set budgets {}
set pattern {^set_(input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\]( -clock_fall)?(?: -(min|max))?(.*?)\[get_ports \{([^\}]+)\}\]$}
foreach {match direction clock fall side options port} [regexp -all -inline -line $pattern $text] {
  if {$fall ne ""} {
    utl::error FLW 932 "port_budgets.tcl: the budget of $port counts from a falling edge of $clock"
  }
  set sides [expr {$side eq "" ? {min max} : $side}]
  foreach side $sides { dict set budgets [list $port $side] [list $direction $clock] }
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> pin]} continue
  if {[info exists reference($clock)] && $reference($clock) ne $pin} {
    utl::error FLW 931 "port_budgets.tcl: $clock has two reference pins, $pin and $reference($clock)"
  }
  set reference($clock) $pin
}

set out [open $::env(VIEWS_OFFSETS) w]
foreach clock [lsort [array names reference]] {
  set pin [get_pins $reference($clock)]
  puts $out [format "arrival %s %.2f %.2f %s" $clock [get_property $pin arrival_min_rise] \
               [get_property $pin arrival_max_rise] $reference($clock)]
}

# ----------------------------------------------------------------------------
# Common clock path
# ----------------------------------------------------------------------------
# Where a port's register and the budget's clock (its reference pin, or the
# forwarded tx_clk) share part of the tree, flat timing credits back the
# early and late spread on the shared part. The view cannot, so each port's
# credit on its worst clocked path is written out. Paths bounded by
# set_max_delay get no credit and are left out.
set credits 0
dict for {key budget} $budgets {
  lassign $key port_name side
  lassign $budget direction clock
  set where [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $where [get_ports $port_name] -path_delay $side -group_path_count 1] {
    if {[$end is_path_delay]} continue
    if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
  }
  if {$worst eq ""} continue
  puts $out [format "credit %s %s %s %s %.2f" $port_name $direction $side $clock [expr {abs([$worst check_crpr]) * 1e12}]]
  incr credits
}
close $out
puts "port_budgets.tcl: [array size reference] reference pins, $credits credits"
