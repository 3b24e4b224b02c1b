# ============================================================================
# spares.tcl   Spare-cell clusters after the first global placement
# ============================================================================
# Lakeshore-TPG Specification, section 5.4. Each cluster holds the mix of
# flow/spare_mix.txt and three tie cells. Clusters stand on a regular grid
# over the standard-cell area, two more in each unit where late changes are
# most likely, and more where a logic cell would otherwise lie too far from
# one. Inputs are tied low and outputs stay open. Spare flip-flops and the
# clock gate join the unit's clock ahead of the tree, so that the tree
# builder balances them with the rest, and their test pins join the design's
# scan enable and clock-gate test enable; the flip-flops go into the chains
# when these are stitched (flow/scan_stitch.tcl, which runs next). All are
# kept from the repairs, but the tree builder stops on a kept sink, so the
# tree step frees the flip-flops and clock gates while it builds the tree
# (flow/spare_clock_pins.tcl). Detailed placement legalizes them.

set block [ord::get_db_block]
set db    [ord::get_db]

# Settings of the plan
set spare_pitch      27.0   ;# um, grid of clusters
set spare_reach      27.0   ;# um, Manhattan, logic cell to nearest cluster here
set spare_halo       2.0    ;# um, grid points this near a macro are dropped
set spare_row_width  3.0    ;# um, cells of a cluster in rows this wide
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_ties       3
set spare_units {
  ring   u_ring.
  credit u_back.u_credit.
  arb    u_front.u_arb.
  tags   u_front.u_tags.
  replay u_back.u_replay.
}
set spare_clock_driver u_clkrst.u_core_test_mux.u_mux
# Units whose registers run on a clock other than core_clk: unit, driver of
# that clock ahead of the tree (its test multiplexer)
set spare_unit_clocks {ring u_clkrst.u_ring_test_mux.u_mux}

proc spare_um {dbu} { return [ord::dbu_to_microns $dbu] }
proc spare_dbu {um} { return [ord::microns_to_dbu $um] }

# ----------------------------------------------------------------------------
# Mix
# ----------------------------------------------------------------------------
set mix {}
set fh [open $::env(FLOW_SCRIPTS)/spare_mix.txt]
foreach line [split [read $fh] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[llength $line] != 7} { utl::error FLW 961 "spares.tcl: unread line of spare_mix.txt: $line" }
  lassign $line kind master count inputs clock tests outputs
  if {[$db findMaster $master] eq "NULL"} { utl::error FLW 962 "spares.tcl: no master $master" }
  set inputs [expr {$inputs eq "-" ? {} : [split $inputs ,]}]
  set tests [expr {$tests eq "-" ? {} : [lmap test [split $tests ,] { split $test = }]}]
  lappend mix [list $kind $master $count $inputs $clock $tests]
}
close $fh
if {[$db findMaster $spare_tie_master] eq "NULL"} { utl::error FLW 962 "spares.tcl: no master $spare_tie_master" }

# ----------------------------------------------------------------------------
# Core, macros and logic cells
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set cx0 [spare_um [$core xMin]]
set cy0 [spare_um [$core yMin]]
set cx1 [spare_um [$core xMax]]
set cy1 [spare_um [$core yMax]]

set ::spare_macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend ::spare_macros [list [expr {[spare_um [$box xMin]] - $spare_halo}] [expr {[spare_um [$box yMin]] - $spare_halo}] \
                         [expr {[spare_um [$box xMax]] + $spare_halo}] [expr {[spare_um [$box yMax]] + $spare_halo}]]
    continue
  }
  if {![$master isCore] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  lappend cells [list [$inst getName] \
    [expr {([spare_um [$box xMin]] + [spare_um [$box xMax]]) / 2.0}] \
    [expr {([spare_um [$box yMin]] + [spare_um [$box yMax]]) / 2.0}]]
}
if {![llength $cells]} { utl::error FLW 963 "spares.tcl: no logic cell" }

proc spare_in_macro {x y {grow 0.0}} {
  foreach box $::spare_macros {
    lassign $box a b c d
    if {$x >= $a - $grow && $x <= $c + $grow && $y >= $b - $grow && $y <= $d + $grow} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------
# points: list of {x y origin}
set points {}

# Regular grid, centred on the core
set nx [expr {int(($cx1 - $cx0) / $spare_pitch)}]
set ny [expr {int(($cy1 - $cy0) / $spare_pitch)}]
set ox [expr {$cx0 + (($cx1 - $cx0) - $nx * $spare_pitch) / 2.0}]
set oy [expr {$cy0 + (($cy1 - $cy0) - $ny * $spare_pitch) / 2.0}]
for {set j 0} {$j <= $ny} {incr j} {
  for {set i 0} {$i <= $nx} {incr i} {
    set x [expr {$ox + $i * $spare_pitch}]
    set y [expr {$oy + $j * $spare_pitch}]
    if {![spare_in_macro $x $y]} { lappend points [list $x $y grid] }
  }
}
set grid_points [llength $points]

# Two more in each unit of likely late changes: at the register nearest the
# median of each half of the unit's registers, split across its longer side.
foreach {unit prefix} $spare_units {
  set regs {}
  foreach cell $cells {
    lassign $cell name x y
    if {[string first $prefix $name] != 0} continue
    if {![regexp {^(SDF|DFF)} [[[$block findInst $name] getMaster] getName]]} continue
    lappend regs [list $x $y]
  }
  if {[llength $regs] < 2} { utl::error FLW 964 "spares.tcl: unit $unit has [llength $regs] registers" }
  set xs [lsort -real [lmap r $regs { lindex $r 0 }]]
  set ys [lsort -real [lmap r $regs { lindex $r 1 }]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set regs [lsort -real -index $axis $regs]
  set half [expr {[llength $regs] / 2}]
  foreach part [list [lrange $regs 0 [expr {$half - 1}]] [lrange $regs $half end]] {
    set mx [lindex [lsort -real [lmap r $part { lindex $r 0 }]] [expr {[llength $part] / 2}]]
    set my [lindex [lsort -real [lmap r $part { lindex $r 1 }]] [expr {[llength $part] / 2}]]
    set best {}
    set best_d Inf
    foreach r $part {
      set d [expr {abs([lindex $r 0] - $mx) + abs([lindex $r 1] - $my)}]
      if {$d < $best_d} { set best_d $d; set best $r }
    }
    lappend points [list {*}$best $unit]
  }
}

# More where a logic cell lies beyond the reach of every point: a point at
# the farthest such cell, until none is left. A level that sets
# SPARE_FREE_ROWS counts a point every 3 um of standard-cell area too, up
# to the macro edges, because the repairs after placement put buffers into
# rows that were empty here, and on the tall outline those ended up to
# 32 um from the nearest cluster.
set targets $cells
if {[info exists ::env(SPARE_FREE_ROWS)] && $::env(SPARE_FREE_ROWS)} {
  for {set y [expr {$cy0 + 1.5}]} {$y < $cy1} {set y [expr {$y + 3.0}]} {
    for {set x [expr {$cx0 + 1.5}]} {$x < $cx1} {set x [expr {$x + 3.0}]} {
      if {![spare_in_macro $x $y -$spare_halo]} { lappend targets [list free $x $y] }
    }
  }
}
set near {}
foreach cell $targets {
  lassign $cell name x y
  set d Inf
  foreach p $points {
    set e [expr {abs($x - [lindex $p 0]) + abs($y - [lindex $p 1])}]
    if {$e < $d} { set d $e }
  }
  lappend near $d
}
while 1 {
  set far -1
  set far_d -1
  set k 0
  foreach d $near {
    if {$d > $far_d} { set far_d $d; set far $k }
    incr k
  }
  if {$far_d <= $spare_reach} break
  lassign [lindex $targets $far] name px py
  lappend points [list $px $py fill]
  set k 0
  foreach cell $targets d $near {
    set e [expr {abs([lindex $cell 1] - $px) + abs([lindex $cell 2] - $py)}]
    if {$e < $d} { lset near $k $e }
    incr k
  }
}

# ----------------------------------------------------------------------------
# Cells of each cluster
# ----------------------------------------------------------------------------
set clock_inst [$block findInst $spare_clock_driver]
if {$clock_inst eq "NULL"} { utl::error FLW 965 "spares.tcl: no core clock driver $spare_clock_driver" }
set clock_nets [dict create core [[$clock_inst findITerm Y] getNet]]
foreach {unit driver} $spare_unit_clocks {
  set inst [$block findInst $driver]
  if {$inst eq "NULL"} { utl::error FLW 965 "spares.tcl: no clock driver $driver" }
  dict set clock_nets $unit [[$inst findITerm Y] getNet]
}
dict for {unit net} $clock_nets {
  if {$net eq "NULL"} { utl::error FLW 965 "spares.tcl: no clock net for $unit" }
}

# Test nets: the scan enable, and the test enable that most of the
# design's clock gates share
set test_nets [dict create scan_en [[$block findBTerm scan_en] getNet]]
set votes [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL"} { dict incr votes [$net getName] }
}
if {![dict size $votes]} { utl::error FLW 966 "spares.tcl: no clock gate with a test enable" }
set test_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
dict set test_nets clock_test [$block findNet $test_name]
dict set test_nets chain ""

set site_w 0.054
set row_h  0.27
set report {}
set made 0
set cluster 0
foreach p $points {
  lassign $p px py origin
  set tag [format "spare_c%03d" $cluster]
  set clock_net [dict get $clock_nets [expr {[dict exists $clock_nets $origin] ? $origin : "core"}]]

  # Tie cells and their nets
  set ties {}
  for {set t 0} {$t < $spare_ties} {incr t} {
    set inst [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${tag}_tie_$t]
    set net [odb::dbNet_create $block ${tag}_low_$t]
    [$inst findITerm L] connect $net
    lappend ties $inst $net
  }

  # Spares, inputs spread over the tie nets in turn
  set insts [lmap {inst net} $ties { set inst }]
  set next 0
  foreach entry $mix {
    lassign $entry kind master count inputs clock tests
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${tag}_${kind}_$n]
      foreach pin $inputs {
        [$inst findITerm $pin] connect [lindex $ties [expr {2 * ($next % $spare_ties) + 1}]]
        incr next
      }
      if {$clock ne "-"} { [$inst findITerm $clock] connect $clock_net }
      foreach test $tests {
        lassign $test pin kind_of_net
        if {![dict exists $test_nets $kind_of_net]} { utl::error FLW 967 "spares.tcl: unknown test net $kind_of_net" }
        set net [dict get $test_nets $kind_of_net]
        if {$net ne ""} { [$inst findITerm $pin] connect $net }
      }
      lappend insts $inst
      incr made
    }
  }

  # Gates, tie cells and tie nets kept, once connected. Flip-flops and clock
  # gates are kept once the chains are stitched (flow/placed.tcl).
  foreach inst $insts {
    if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
  foreach {inst net} $ties { $net setDoNotTouch 1 }

  # Rows of spare_row_width um, centred on the point, inside the core
  set x0 [expr {min(max($px - $spare_row_width / 2.0, $cx0), $cx1 - $spare_row_width)}]
  set y0 [expr {min(max($py - $row_h, $cy0), $cy1 - 4 * $row_h)}]
  set x $x0
  set y $y0
  foreach inst $insts {
    set w [spare_um [[$inst getMaster] getWidth]]
    if {$x + $w > $x0 + $spare_row_width} { set x $x0; set y [expr {$y + $row_h}] }
    set sx [expr {$cx0 + round(($x - $cx0) / $site_w) * $site_w}]
    set sy [expr {$cy0 + round(($y - $cy0) / $row_h) * $row_h}]
    $inst setLocation [spare_dbu $sx] [spare_dbu $sy]
    $inst setPlacementStatus PLACED
    set x [expr {$x + $w}]
  }
  lappend report [format "%s %-6s %8.2f %8.2f" $tag $origin $px $py]
  incr cluster
}

# ----------------------------------------------------------------------------
# Plan report
# ----------------------------------------------------------------------------
set origins [lmap p $points { lindex $p 2 }]
set fh [open $::env(REPORTS_DIR)/spares_plan.rpt w]
puts $fh "# Spare clusters written by flow/spares.tcl: name, origin, x and y of the point (um)"
puts $fh "# grid pitch $spare_pitch um, reach $spare_reach um, [llength $cells] logic cells"
foreach line $report { puts $fh $line }
close $fh
puts [format "spares.tcl: %d clusters (%d grid, %d in units, %d added for reach), %d spares and %d tie cells, %.2f%% of %d logic cells" \
  $cluster $grid_points [expr {[llength [lsearch -all -not -inline -regexp $origins {^(grid|fill)$}]]}] \
  [llength [lsearch -all $origins fill]] $made [expr {$cluster * $spare_ties}] \
  [expr {100.0 * $made / [llength $cells]}] [llength $cells]]
