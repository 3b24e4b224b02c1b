# ============================================================================
# check_floorplan.tcl   Placed design against floorplan and scan targets
# ============================================================================
# Reads the placed DEF and the flow settings; prints one line per check and
# exits with 1 if any check fails or cannot run.

set utilization_target 62.0
set aspect_target      [expr {[info exists ::env(CHECK_ASPECT)] ? $::env(CHECK_ASPECT) : 1.6}]
set mux_south_um       [expr {[info exists ::env(CHECK_MUX_SOUTH)] ? $::env(CHECK_MUX_SOUTH) : 0.0}]
set mux_x_um           [expr {[info exists ::env(CHECK_MUX_X)] ? $::env(CHECK_MUX_X) : ""}]
set halo               2.0
set wall_channel       10.0
set least_channel      8.0
set chain_target       16
set slvt_limit         28.0
set pin_to_mux_um      5.0
set scan_en_fanout     64

set failures 0
proc result {ok name detail} {
  if {!$ok} { incr ::failures }
  puts [format "%-4s  %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc setting {file name} {
  set text [read [set stream [open $file]]]
  close $stream
  if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
    error "no $name in $file"
  }
  return $value
}

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
# The outline comes from the synthesized area; the check recomputes its share.
if {[catch {
  set cell_area  [setting $::env(CHECK_OUTLINE) CELL_AREA_UM2]
  set macro_area [setting $::env(CHECK_OUTLINE) MACRO_AREA_UM2]
  set start [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  result [expr {abs($start - $utilization_target) <= 1.0}] utilization \
    [format "%.1f%% of the core at synthesis (target %.0f%%)" $start $utilization_target]
} message]} { result 0 utilization "cannot run: $message" }

set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect / $aspect_target - 1.0) <= 0.0125}] aspect \
  [format "core %.1f x %.1f um, %.3f:1 (target %.3f:1)" $core_width $core_height $aspect $aspect_target]

# ----------------------------------------------------------------------------
# Macros: count, orientation, channels and keep-outs
# ----------------------------------------------------------------------------
result [expr {[llength $macros] == 30}] macro_count "[llength $macros] macros (30 planned)"

set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} { lappend turned "[$inst getName] [$inst getOrient]" }
}
result [expr {![llength $turned]}] orientation \
  [expr {[llength $turned] ? "not R0 or MY: [lrange $turned 0 2]" : "every macro R0 or MY"}]

# The pin edge is west for R0 and east for MY. A macro across that edge must
# face back over a channel: 10 um in the replay wall, 8 um elsewhere.
set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] eq "MY"}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    set gap [expr {$pins_east ? [um [expr {[$other_box xMin] - [$box xMax]}]] : [um [expr {[$box xMin] - [$other_box xMax]}]]}]
    if {$gap < 0 || $gap >= $wall_channel + 2 * $halo} continue
    set faces_back [expr {[$other getOrient] eq ($pins_east ? "R0" : "MY")}]
    set least [expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $wall_channel : $least_channel}]
    if {!$faces_back || $gap < $least - 0.01} {
      lappend blocked [format "%s (%.2f um to %s)" [$inst getName] $gap [$other getName]]
    }
  }
}
result [expr {![llength $blocked]}] pin_channels \
  [expr {[llength $blocked] ? "pins blocked: [lrange $blocked 0 1]" : "every macro faces its channel or logic"}]

set inside 1
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set inside 0
  }
}
result $inside macro_inside [expr {$inside ? "every macro inside the core" : "a macro leaves the core"}]

set intruders {}
set halo_dbu [ord::microns_to_dbu [expr {$halo - 0.01}]]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      lappend intruders "[$cell getName] by [$inst getName]"
    }
  }
}
result [expr {![llength $intruders]}] keep_outs \
  [expr {[llength $intruders] ? "[llength $intruders] cells within $halo um of a macro, such as [lindex $intruders 0]" : "no cell within $halo um of a macro"}]

# ----------------------------------------------------------------------------
# Pins: sides, groups and bus order
# ----------------------------------------------------------------------------
set sides {
  left   {tx_* rx_* cap_in_data* cap_clk}
  right  {cap_out_data*}
  top    {ring_*}
  bottom {scan_* test_mode core_rst_n clk_g3 clk_g2}
}
set groups {
  link    {tx_clk tx_data* tx_dw_valid* tx_sop tx_eop tx_valid tx_beat tx_seq* tx_lcrc*}
  receive {tx_ready rx_*}
  capture {cap_in_data*}
  ring    {ring_*}
  scan_in {scan_in*}
  scan_out {scan_out*}
}

proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box yMax] == [$die yMax]} { return top }
  return none
}
proc along {bterm} {
  set box [$bterm getBBox]
  if {[side_of $bterm] in {left right}} { return [expr {([$box yMin] + [$box yMax]) / 2}] }
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc matches {name patterns} {
  foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
  return 0
}

set wrong {}
set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected none
  foreach {side patterns} $sides { if {[matches $name $patterns]} { set expected $side } }
  if {[side_of $bterm] ne $expected} { lappend wrong "$name on [side_of $bterm], not $expected" }
  incr placed_pins
}
result [expr {![llength $wrong]}] pin_sides \
  [expr {[llength $wrong] ? "[llength $wrong] pins off their side, such as [lindex $wrong 0]" : "$placed_pins pins on their interface's side"}]

# A group is whole if no other pin lies between its first and last pin.
set split {}
foreach {group patterns} $groups {
  set members {}
  foreach bterm [$block getBTerms] { if {[matches [$bterm getName] $patterns]} { lappend members $bterm } }
  if {![llength $members]} { lappend split "$group has no pins"; continue }
  set side [side_of [lindex $members 0]]
  set positions [lmap bterm $members { along $bterm }]
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  foreach bterm [$block getBTerms] {
    if {[matches [$bterm getName] $patterns] || [side_of $bterm] ne $side} continue
    set at [along $bterm]
    if {$at > $low && $at < $high} { lappend split "[$bterm getName] inside $group" }
  }
}
result [expr {![llength $split]}] pin_groups \
  [expr {[llength $split] ? "[llength $split] pins break a group, such as [lindex $split 0]" : "every interface in one piece on its edge"}]

set disordered {}
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus bit]} { dict lappend buses $bus [list $bit [along $bterm]] }
}
dict for {bus bits} $buses {
  set previous -1
  foreach item [lsort -integer -index 0 $bits] {
    if {[lindex $item 1] <= $previous} { lappend disordered $bus; break }
    set previous [lindex $item 1]
  }
}
result [expr {![llength $disordered]}] bus_order \
  [expr {[llength $disordered] ? "out of order: $disordered" : "[dict size $buses] buses in ascending bit order"}]

# ----------------------------------------------------------------------------
# Clock structure
# ----------------------------------------------------------------------------
proc is_repeater {inst} { regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName] }
proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

# The cell or port where a clock pin's network begins: its buffers,
# inverters and clock gates are passed.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[$net getBTermCount] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

set mux_name u_clkrst.u_core_test_mux.u_mux
set mux [$block findInst $mux_name]
if {$mux eq "NULL"} {
  result 0 clock_mux "cannot run: no $mux_name"
} else {
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_root [$inst findITerm CLK]] ne $mux_name} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  set box [$mux getBBox]
  set mux_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set mux_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  # The plan may place the mux a set distance south of the centroid, and at
  # a set x.
  set place_x [expr {$mux_x_um ne "" ? $mux_x_um : ($sinks ? [um [expr {round($sum_x / $sinks)}]] : 0)}]
  set off [expr {$sinks ? hypot($mux_x - $place_x, $mux_y + $mux_south_um - [um [expr {round($sum_y / $sinks)}]]) : 1e9}]
  result [expr {$off <= 0.05 * $core_width}] clock_mux \
    [format "mux %.1f um from its place, %.1f um south of the centroid of %d core_clk flip-flops%s" $off $mux_south_um $sinks \
      [expr {$mux_x_um ne "" ? [format ", at x = %.2f um" $mux_x_um] : ""}]]
  set far {}
  foreach name {clk_g3 clk_g2} {
    set bterm [$block findBTerm $name]
    set distance [expr {abs([um [along $bterm]] - $mux_x)}]
    if {[side_of $bterm] ne "bottom" || $distance > $pin_to_mux_um} { lappend far [format "%s %.1f um" $name $distance] }
  }
  result [expr {![llength $far]}] clock_pins \
    [expr {[llength $far] ? "not below the mux: $far" : "clk_g3 and clk_g2 on the south edge below the mux"}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Input pins behind a net, through buffers and inverters.
proc loads_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend found {*}[loads_behind [[$inst getFirstOutput] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}
proc ports_behind {net} {
  set found [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
      lappend found {*}[ports_behind [[[$iterm getInst] getFirstOutput] getNet]]
    }
  }
  return $found
}
# The flip-flop of the same clock whose D pin is the only functional load of
# a flip-flop: the next stage of a synchronizer or shift register.
proc only_successor {flop} {
  set loads [lmap iterm [loads_behind [[$flop findITerm QN] getNet]] {
    expr {[[$iterm getMTerm] getName] eq "SI" ? [continue] : $iterm}
  }]
  if {[llength $loads] != 1} { return "" }
  set load [lindex $loads 0]
  set inst [$load getInst]
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "D" &&
      [clock_root [$inst findITerm CLK]] eq [clock_root [$flop findITerm CLK]]} {
    return $inst
  }
  return ""
}

set chain_faults {}
set chained [dict create]
set domains [dict create]
for {set index 0} {$index < $chain_target} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  if {$in_port eq "NULL"} { lappend chain_faults "no scan_in\[$index\]"; continue }
  set net [$in_port getNet]
  set chain {}
  set ended 0
  while {[llength $chain] < 100000} {
    if {"scan_out\[$index\]" in [ports_behind $net]} { set ended 1; break }
    set next [lmap iterm [loads_behind $net] { expr {[[$iterm getMTerm] getName] eq "SI" ? [$iterm getInst] : [continue]} }]
    if {[llength $next] != 1} { break }
    set flop [lindex $next 0]
    lappend chain $flop
    dict set chained [$flop getName] $index
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ended} { lappend chain_faults "chain $index does not reach scan_out\[$index\]"; continue }
  set roots [lsort -unique [lmap flop $chain { clock_root [$flop findITerm CLK] }]]
  if {[llength $roots] != 1} { lappend chain_faults "chain $index spans clock roots $roots" }
  dict lappend domains [lindex $roots 0] [llength $chain]
  for {set k 0} {$k < [llength $chain]} {incr k} {
    set successor [only_successor [lindex $chain $k]]
    if {$successor eq ""} continue
    if {$k == [llength $chain] - 1} {
      lappend chain_faults "chain $index ends on a stage that only feeds [$successor getName]"
    } elseif {[lindex $chain [expr {$k + 1}]] ne $successor} {
      lappend chain_faults "chain $index parts [[lindex $chain $k] getName] from the stage it feeds"
    }
  }
}
set loose 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} { incr loose }
}
if {$loose} { lappend chain_faults "$loose scan flip-flops on no chain" }
set summary [lmap {root lengths} $domains { format "%s %d x %d" $root [llength $lengths] [tcl::mathfunc::max {*}$lengths] }]
result [expr {![llength $chain_faults]}] scan_chains \
  [expr {[llength $chain_faults] ? "[llength $chain_faults] faults, such as [lindex $chain_faults 0]" : "$chain_target chains, one clock root each ([join $summary {, }])"}]

set scan_en_net [[$block findBTerm scan_en] getNet]
set direct [llength [lmap iterm [$scan_en_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
set enables [llength [lmap iterm [loads_behind $scan_en_net] { expr {[[$iterm getMTerm] getName] eq "SE" ? $iterm : [continue]} }]]
result [expr {$direct <= $scan_en_fanout && $enables > 0}] scan_enable \
  "scan_en reaches $enables SE pins through a tree whose root drives $direct pins"

# ----------------------------------------------------------------------------
# Cells: flavours and clock gates
# ----------------------------------------------------------------------------
set slvt 0
set gates 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {[string match ICG* $name]} { incr gates }
}
set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
result [expr {$share <= $slvt_limit}] slvt_share [format "%.1f%% of %d cells (limit %.0f%%)" $share [llength $cells] $slvt_limit]

if {[catch {
  set channel_file [open $::env(CHECK_NETLIST)]
  set synthesized [regexp -all {\mICGx[0-9p]+(DC)?_ASAP7_75t_\w+\s} [read $channel_file]]
  close $channel_file
  result [expr {$gates >= $synthesized && $gates > 0}] clock_gates "$gates clock gates placed, $synthesized synthesized"
} message]} { result 0 clock_gates "cannot run: $message" }

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
if {[catch {
  set top [setting $::env(CHECK_LIMITS) top_layer]
  set top [string trim $top {"}]
  set flow_top [setting $::env(CHECK_CONFIG) MAX_ROUTING_LAYER]
  set flow_bottom [setting $::env(CHECK_CONFIG) MIN_ROUTING_LAYER]
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top] getRoutingLevel]
  set high {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [$wire getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} { lappend high [$layer getName] }
      }
    }
  }
  result [expr {$flow_top eq $top && $flow_bottom eq "M2" && ![llength $high]}] routing_layers \
    "signals $flow_bottom to $flow_top, grid [expr {[llength $high] ? "above $top on [lsort -unique $high]" : "up to $top"}] (top $top)"
} message]} { result 0 routing_layers "cannot run: $message" }

puts [expr {$failures ? "check_floorplan: $failures checks failed" : "check_floorplan: all checks passed"}]
exit [expr {$failures ? 1 : 0}]
