# ============================================================================
# pins.tcl   Pin placement by interface, in bus order
# ============================================================================
# Pins of one interface stay together on their edge, each bus in ascending
# bit order (bottom to top, west to east). This order is handed off.

source $::env(FLOW_PLAN)

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# Track grids of the pin layers
set track(M4) {0.012 0.048}
set track(M5) {0.012 0.048}

# ----------------------------------------------------------------------------
# Clock pins below the core clock mux
# ----------------------------------------------------------------------------
# The mux and these pins move to the centroid of its sinks after global
# placement; until then the centroid of the free core area stands for it.
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocked [$inst getBBox] }
}
set sum_x 0.0
set samples 0
set step [ord::microns_to_dbu 2.0]
set x0 [expr {[$core xMin] + [ord::microns_to_dbu $west_strip]}]
set x1 [expr {[$core xMax] - [ord::microns_to_dbu $east_strip]}]
for {set x $x0} {$x < $x1} {incr x $step} {
  for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
    set free 1
    foreach box $blocked {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set free 0; break }
    }
    if {$free} { set sum_x [expr {$sum_x + $x}]; incr samples }
  }
}
set mux_x [expr {[ord::dbu_to_microns [expr {round($sum_x / $samples)}]] - $die_x0}]
set mux_fraction [expr {$mux_x / $die_width}]
set interfaces $pin_interfaces
lappend interfaces bottom [expr {$mux_fraction - 0.01}] [expr {$mux_fraction + 0.01}] {clk_g2 clk_g3 scan_clk}
puts [format "pins.tcl: core clock mux expected at x = %.1f um" $mux_x]

# ----------------------------------------------------------------------------
# Placing
# ----------------------------------------------------------------------------
proc ports_matching {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    if {![llength $names]} { utl::error FLW 911 "pins.tcl: no port matches $pattern" }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

set placed {}
foreach {edge first last patterns} $interfaces {
  set names [ports_matching $patterns]
  if {$edge in {left right}} {
    set layer M4
    set length $die_height
    set origin $die_y0
  } else {
    set layer M5
    set length $die_width
    set origin $die_x0
  }
  lassign $track($layer) offset pitch
  set start [expr {$origin + $first * $length}]
  set span  [expr {($last - $first) * $length}]
  set count [llength $names]
  set step  [expr {max(2, int($span / max($count, 1) / $pitch)) * $pitch}]
  set at    [expr {$start + ($span - $step * ($count - 1)) / 2}]
  set at    [expr {$offset + round(($at - $offset) / $pitch) * $pitch}]
  foreach name $names {
    switch $edge {
      left   { set location [list $die_x0 $at] }
      right  { set location [list $die_x1 $at] }
      bottom { set location [list $at $die_y0] }
      top    { set location [list $at $die_y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed $name
    set at [expr {$at + $step}]
  }
}

# ----------------------------------------------------------------------------
# Every port has its place
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} { utl::error FLW 912 "pins.tcl: port [$bterm getName] belongs to no interface" }
}
puts "pins.tcl: [llength $placed] pins placed"
