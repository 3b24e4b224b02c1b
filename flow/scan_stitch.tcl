# ============================================================================
# scan_stitch.tcl   Scan chains stitched by location
# ============================================================================
# Sixteen chains, each within one functional clock domain. A flip-flop whose
# output only feeds the D input of another (a synchronizer stage) is followed
# by that flip-flop in its chain, so no chain ends on such a stage.

set block       [ord::get_db_block]
set db          [ord::get_db]
set chain_count 16
set port_buffer BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/clock_domains.tcl
set domain_of [dict create]
dict for {name clocks} [register_clocks] {
  if {[llength $clocks] == 1} { dict set domain_of $name [lindex $clocks 0] }
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $domain_of [$inst getName]]} {
    utl::error FLW 931 "scan_stitch.tcl: [$inst getName] has no single functional clock"
  }
  lappend flops $inst
}

# ----------------------------------------------------------------------------
# Stages that must stay together
# ----------------------------------------------------------------------------
proc is_repeater {inst} { regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName] }

# The flip-flop whose D pin is the only load behind the output, through
# buffers and inverters, or "".
proc only_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [expr {[[$load getMTerm] getName] eq "D" && $inst ne $flop ? $inst : ""}]
    }
    if {![is_repeater $inst]} { return "" }
    set net [[$inst getFirstOutput] getNet]
  }
  return ""
}

set next_of [dict create]
set has_previous [dict create]
foreach flop $flops {
  set successor [only_successor $flop]
  if {$successor eq ""} continue
  if {[dict get $domain_of [$flop getName]] ne [dict get $domain_of [$successor getName]]} continue
  dict set next_of [$flop getName] $successor
  dict set has_previous [$successor getName] 1
}

# Units of one or more flip-flops, by domain
set units [dict create]
set seen [dict create]
foreach flop $flops {
  if {[dict exists $has_previous [$flop getName]]} continue
  set unit {}
  set member $flop
  while {$member ne "" && ![dict exists $seen [$member getName]]} {
    dict set seen [$member getName] 1
    lappend unit $member
    set member [expr {[dict exists $next_of [$member getName]] ? [dict get $next_of [$member getName]] : ""}]
  }
  dict lappend units [dict get $domain_of [$flop getName]] $unit
}
# Rings of stages without a head start anywhere.
foreach flop $flops {
  if {[dict exists $seen [$flop getName]]} continue
  dict set seen [$flop getName] 1
  dict lappend units [dict get $domain_of [$flop getName]] [list $flop]
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------
# One chain for each domain, then each further chain to the domain whose
# chains are longest, so that the longest chain is as short as it can be.
set domains [lsort [dict keys $units]]
if {[llength $domains] > $chain_count} {
  utl::error FLW 932 "scan_stitch.tcl: [llength $domains] clock domains for $chain_count chains"
}
foreach domain $domains {
  set size($domain) [llength [concat {*}[dict get $units $domain]]]
  set chains($domain) 1
}
for {set given [llength $domains]} {$given < $chain_count} {incr given} {
  set longest [lindex $domains 0]
  foreach domain $domains {
    if {double($size($domain)) / $chains($domain) > double($size($longest)) / $chains($longest)} { set longest $domain }
  }
  incr chains($longest)
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Units follow a Hilbert curve over the core, which runs from the south-west
# corner (scan_in) to the south-east corner (scan_out) and keeps neighbours
# together; each domain's order is then cut into chains of equal length.
proc hilbert {x y order} {
  set size [expr {1 << $order}]
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up    [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set core [$block getCoreArea]
proc curve_place {unit core} {
  set box [[lindex $unit 0] getBBox]
  set x [expr {int(1023.0 * (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / [$core dx])}]
  set y [expr {int(1023.0 * (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / [$core dy])}]
  hilbert [expr {min(max($x, 0), 1023)}] [expr {min(max($y, 0), 1023)}] 10
}

set chain_list {}
foreach domain $domains {
  set keyed {}
  foreach unit [dict get $units $domain] {
    lappend keyed [list [curve_place $unit $core] $unit]
  }
  set ordered [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]

  set target [expr {double($size($domain)) / $chains($domain)}]
  set chain {}
  set done 0
  set made 0
  foreach unit $ordered {
    lappend chain $unit
    incr done [llength $unit]
    if {$made < $chains($domain) - 1 && $done >= $target * ($made + 1)} {
      lappend chain_list [list $domain $chain]
      set chain {}
      incr made
    }
  }
  lappend chain_list [list $domain $chain]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_of {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 933 "scan_stitch.tcl: no port $name" }
  return $bterm
}

proc place_near {inst bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A chain runs either way along its units, whichever needs less wire to its
# two ports; the stages inside a unit keep their order.
proc distance {inst bterm} {
  set a [$inst getBBox]
  set b [$bterm getBBox]
  expr {abs(([$a xMin] + [$a xMax]) / 2 - ([$b xMin] + [$b xMax]) / 2) +
        abs(([$a yMin] + [$a yMax]) / 2 - ([$b yMin] + [$b yMax]) / 2)}
}

set buffer_master [$db findMaster $port_buffer]
set index 0
foreach item $chain_list {
  lassign $item domain units_of_chain
  set in_port  [port_of "scan_in\[$index\]"]
  set out_port [port_of "scan_out\[$index\]"]
  set forward [concat {*}$units_of_chain]
  set backward [concat {*}[lreverse $units_of_chain]]
  set forward_wire [expr {[distance [lindex $forward 0] $in_port] + [distance [lindex $forward end] $out_port]}]
  set backward_wire [expr {[distance [lindex $backward 0] $in_port] + [distance [lindex $backward end] $out_port]}]
  set chain [expr {$backward_wire < $forward_wire ? $backward : $forward}]

  # scan_in through a port buffer to the first SI
  set in_net  [$in_port getNet]
  set buffer  [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set net     [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $net
  place_near $buffer $in_port
  set previous $net

  # A spare flip-flop's output has no net of its own.
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_qn"]
      [$flop findITerm QN] connect $previous
    }
  }

  # last QN through a port buffer to scan_out, away from its tie-off
  set old_net  [$out_port getNet]
  set buffer   [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  set net      [odb::dbNet_create $block "scan_out_buffered_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  $out_port connect $net
  place_near $buffer $out_port
  if {$old_net ne "NULL" && [$old_net getBTermCount] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set connected 0
        foreach other [$driver getITerms] {
          if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} { incr connected }
        }
        if {$connected == 0} { odb::dbInst_destroy $driver }
      }
      odb::dbNet_destroy $old_net
    }
  }

  # A tie-off that other pins keep may still bear the port's name, and a
  # netlist written from the layout then joins it to the port as a second
  # driver. It takes another name.
  set namesake [$block findNet [$out_port getName]]
  if {$namesake ne "NULL" && $namesake ne [$out_port getNet]} {
    $namesake rename "scan_out_tie_$index"
  }

  puts [format "scan_stitch.tcl: chain %2d  %-10s %6d flip-flops" $index $domain [llength $chain]]
  incr index
}

if {$index != $chain_count} {
  utl::error FLW 934 "scan_stitch.tcl: $index chains stitched, expected $chain_count"
}
