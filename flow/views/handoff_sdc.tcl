# ============================================================================
# handoff_sdc.tcl   Stand-alone SDC of one mode for the integrator
# ============================================================================
# The block's budgets count from clock arrivals at its registers and name
# pins inside it (the root of core_clk, the idle clock gate), which a top
# that holds the block as its Liberty view cannot see. Each pin clock is
# replaced by the clock of its source port, and each arrival is folded into
# its budget as an offset in ps. The offsets move by some 40% between SS
# and FF, so the file holds one table for each corner, and the reader sets
# tpg_corner before reading it.
#
# The offsets also give back what the view cannot carry: the common clock
# path credit of flat timing, and the tree latency that ports bounded by
# set_max_delay -ignore_clock_latency leave out.

set mode    $::env(VIEWS_MODE)
set corners $::env(VIEWS_CORNERS)
set top     $::env(VIEWS_TOP)
set work    $::env(VIEWS_WORK)

# ----------------------------------------------------------------------------
# Reading the timer's SDC
# ----------------------------------------------------------------------------
# Each corner's SDC, as the timer wrote it, is run in an interpreter whose
# commands only record what they are given.
set recorded {}
proc record {command args} { lappend ::recorded [list $command $args] }

proc read_raw {path} {
  set ::recorded {}
  set reader [interp create]
  foreach {command kind} {get_ports port get_pins pin get_clocks clock get_lib_cells lib_cell} {
    $reader eval [list proc $command {names} "lmap name \$names { list $kind \$name }"]
  }
  foreach command {current_design create_clock create_generated_clock set_clock_uncertainty
                   set_propagated_clock set_case_analysis set_driving_cell set_load set_input_delay
                   set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
                   set_timing_derate set_min_pulse_width set_clock_groups set_input_transition} {
    interp alias $reader $command {} record $command
  }
  set file [open $path]
  $reader eval [read $file]
  close $file
  interp delete $reader
  return $::recorded
}

# Objects of an argument: {kind name} pairs, however they were listed
proc objects {value} {
  if {[llength $value] == 2 && [lindex $value 0] in {port pin clock lib_cell} && [llength [lindex $value 1]] == 1} {
    return [list $value]
  }
  if {[llength $value] == 1 && [lindex $value 0] eq $value} { return {} }
  set found {}
  foreach item $value { lappend found {*}[objects $item] }
  return $found
}

proc names_of {objects kind} {
  lmap object $objects { if {[lindex $object 0] ne $kind} continue; lindex $object 1 }
}

proc key_name {port} { string map {[ _ ] {}} $port }

# ----------------------------------------------------------------------------
# Offsets of each corner
# ----------------------------------------------------------------------------
# Reference arrivals:             arrival clock early late pin
# Common clock path credits:      credit port direction side clock credit
# Latencies behind bounded ports: port direction clock latency slack far_end
set arrival_of {}
set credit_of  {}
set latency_of {}
foreach corner $corners {
  set file [open $work/${mode}_$corner.offsets]
  foreach line [split [string trim [read $file]] \n] {
    switch [lindex $line 0] {
      arrival {
        lassign $line kind clock early late
        dict set arrival_of $corner $clock [list $early $late]
      }
      credit {
        lassign $line kind port direction side clock credit
        dict set credit_of $corner $port.$side $credit
      }
    }
  }
  close $file
  set file [open $work/${mode}_$corner.latency]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line port direction clock latency slack far
    dict set latency_of $corner $port $clock [list $latency $slack $far]
  }
  close $file
}

# ----------------------------------------------------------------------------
# Credit classes
# ----------------------------------------------------------------------------
# The credits of one budget spread over 20 ps and more, as registers leave
# the forwarded clock's path higher or lower in the tree. Ports are sorted
# into classes by their credit at the first corner, each class at most 0.5%
# of the period wide, and a class takes the middle of its ports' credits at
# each corner.
set class_share 0.005

proc credit_classes {ports side period} {
  global corners credit_of class_share
  set first [lindex $corners 0]
  set credited [lmap port $ports { if {![dict exists $credit_of $first $port.$side]} continue; set port }]
  set sorted [lsort -real -index 1 [lmap port $credited { list $port [dict get $credit_of $first $port.$side] }]]
  set classes {}
  set members {}
  foreach item $sorted {
    lassign $item port credit
    if {[llength $members] && $credit - $low > $class_share * $period} {
      lappend classes $members
      set members {}
    }
    if {![llength $members]} { set low $credit }
    lappend members $port
  }
  if {[llength $members]} { lappend classes $members }
  return $classes
}

proc class_credit {corner ports side} {
  global credit_of
  set values [lmap port $ports { dict get $credit_of $corner $port.$side }]
  expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
}

# Offset of a budget: an input is launched at the reference pin's late
# arrival for setup and its early one for hold, an output is captured the
# other way round, and the common path credit eases both.
proc budget_offset {corner clock direction side reference credit} {
  global arrival_of
  set offset 0.0
  if {$reference} {
    lassign [dict get $arrival_of $corner $clock] early late
    set offset [expr {$direction eq "input" ? ($side eq "max" ? $late : $early) : -($side eq "max" ? $early : $late)}]
  }
  format %.2f [expr {$side eq "max" ? $offset - $credit : $offset + $credit}]
}

# ----------------------------------------------------------------------------
# Translation
# ----------------------------------------------------------------------------
# Each record becomes lines {section text ports}. Lines of one section and
# text are later joined into one command over all their ports.
proc clock_names {argument} {
  set objects [objects $argument]
  if {[llength $objects]} { return [names_of $objects clock] }
  return $argument
}

proc source_of {clock} {
  upvar alias alias
  expr {[dict exists $alias $clock] ? [dict get $alias $clock] : $clock}
}

proc translate {records corner} {
  global arrival_of latency_of
  set lines   {}
  set alias   {}
  set port_of {}
  set offsets {}
  set bounded [expr {[dict exists $latency_of $corner] ? [dict get $latency_of $corner] : {}}]


  # Budgets: the ports of each clock, direction, side, delay and
  # reference, split into credit classes
  set period_of {}
  set budgets {}
  set reference_of {}
  foreach entry $records {
    lassign $entry command arguments
    switch $command {
      create_clock {
        dict set period_of [lindex $arguments [expr {[lsearch $arguments -name] + 1}]] \
          [lindex $arguments [expr {[lsearch $arguments -period] + 1}]]
      }
      create_generated_clock {
        set master [lindex [objects [lindex $arguments [expr {[lsearch $arguments -master_clock] + 1}]]] 0 1]
        if {"-divide_by" in $arguments && [lindex $arguments [expr {[lsearch $arguments -divide_by] + 1}]] != 1} {
          error "handoff_sdc.tcl: generated clocks other than -divide_by 1 are not handled"
        }
        set name [lindex $arguments [expr {[lsearch $arguments -name] + 1}]]
        dict set period_of $name [dict get $period_of $master]
        if {[lindex [objects [lindex $arguments end]] 0 0] eq "pin"} { dict set alias $name [source_of $master] }
      }
      set_input_delay - set_output_delay {
        set options [lrange $arguments 1 end-1]
        if {"-clock_fall" in $options} { error "handoff_sdc.tcl: a budget counts from a falling clock edge" }
        set clock [lindex [objects [lindex $options [expr {[lsearch $options -clock] + 1}]]] 0 1]
        set sides [lmap side {min max} { if {"-$side" ni $options} continue; set side }]
        if {![llength $sides]} { set sides {min max} }
        set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
        set reference [expr {"-reference_pin" in $options}]
        foreach side $sides {
          set budget [list $command $clock $direction $side [lindex $arguments 0] $reference]
          dict lappend budgets $budget {*}[names_of [objects [lindex $arguments end]] port]
        }
        if {$reference} {
          foreach port [names_of [objects [lindex $arguments end]] port] { dict set reference_of $port $clock }
        }
      }
    }
  }

  set offset_of {}
  dict for {budget ports} $budgets {
    lassign $budget command clock direction side value reference
    set classes [credit_classes $ports $side [dict get $period_of $clock]]
    set credited [concat {*}$classes]
    set plain [lmap port $ports { if {$port in $credited} continue; set port }]
    if {[llength $plain]} { set classes [linsert $classes 0 $plain] }
    set index 0
    foreach members $classes {
      set credit [expr {$members eq $plain ? 0.0 : [class_credit $corner $members $side]}]
      set key $clock.$direction.$side
      if {[llength $classes] > 1} { append key .[incr index] }
      set offset [budget_offset $corner $clock $direction $side $reference $credit]
      dict set offsets $key $offset
      foreach port $members { dict set offset_of $port.$side $offset }
      lappend lines [list budgets "$command -clock [source_of $clock] -$side -add_delay\
                                   \[expr {$value + \$tpg_offset($key)}\]" $members]
    }
  }

  foreach entry $records {
    lassign $entry command arguments
    set last [lindex $arguments end]
    switch $command {
      current_design {
        # The reader's design is a top around the block, not the block.
        continue
      }
      create_clock {
        set options [lrange $arguments 0 end-1]
        set ports [names_of [objects $last] port]
        dict set port_of [dict get $options -name] [lindex $ports 0]
        lappend lines [list clocks "create_clock [list {*}$options] \[get_ports {$ports}\]" {}]
      }
      create_generated_clock {
        set options [lrange $arguments 0 end-1]
        set name    [lindex $options [expr {[lsearch $options -name] + 1}]]
        set master  [source_of [lindex [objects [lindex $options [expr {[lsearch $options -master_clock] + 1}]]] 0 1]]
        set targets [objects $last]
        if {[lindex $targets 0 0] eq "pin"} {
          dict set alias $name $master
          continue
        }
        set kept {}
        for {set index 0} {$index < [llength $options]} {incr index} {
          set word [lindex $options $index]
          if {$word in {-name -source -master_clock}} { incr index; continue }
          lappend kept $word
        }
        set ports [names_of $targets port]
        dict set port_of $name [lindex $ports 0]
        lappend lines [list clocks "create_generated_clock -name $name -source \[get_ports {[dict get $port_of $master]}\]\
                                    -master_clock $master [list {*}$kept] \[get_ports {$ports}\]" {}]
      }
      set_clock_uncertainty - set_propagated_clock - set_min_pulse_width {
        set kept [lmap clock [clock_names $last] { if {[dict exists $alias $clock]} continue; set clock }]
        if {![llength $kept]} continue
        lappend lines [list clocks "$command [list {*}[lrange $arguments 0 end-1]] \[get_clocks {$kept}\]" {}]
      }
      set_case_analysis {
        set ports [names_of [objects $last] port]
        if {![llength $ports]} continue
        lappend lines [list cases "set_case_analysis [lindex $arguments 0]" $ports]
      }
      set_driving_cell - set_load {
        lappend lines [list environment "$command [list {*}[lrange $arguments 0 end-1]]" [names_of [objects $last] port]]
      }
      set_input_delay - set_output_delay {
        # Written above, by budget and credit class
      }
      set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
        set text $command
        set bound {}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
          set word [lindex $arguments $index]
          if {$word ni {-from -to -through}} {
            append text " $word"
            continue
          }
          set listed [objects [lindex $arguments [incr index]]]
          if {[llength [names_of $listed pin]]} {
            error "handoff_sdc.tcl: $command names pins inside the block: [names_of $listed pin]"
          }
          set clocks [lsort -unique [lmap clock [names_of $listed clock] { source_of $clock }]]
          set ports  [names_of $listed port]
          if {[llength $ports] && ![llength $clocks] && $command eq "set_max_delay" && "-ignore_clock_latency" in $arguments} {
            set bound [list $word $ports]
            continue
          }
          set parts {}
          if {[llength $clocks]} { lappend parts "\[get_clocks {$clocks}\]" }
          if {[llength $ports]}  { lappend parts "\[get_ports {$ports}\]" }
          append text " $word [expr {[llength $parts] > 1 ? "\[list [join $parts]\]" : [lindex $parts 0]}]"
        }
        if {![llength $bound]} {
          lappend lines [list exceptions $text {}]
          continue
        }

        # The bound stays for paths that meet no register, and each port
        # gets one bound of its own for each clock at the far end. The
        # register's latency, which the view counts and the bound leaves
        # out, comes off an input's bound and goes onto an output's. So do
        # the port's budget offset and, on an input, the reference arrival
        # that flat timing counts into the bounded path.
        lassign $bound side ports
        if {[regexp -- { -(from|to|through) } $text]} {
          error "handoff_sdc.tcl: bounded ports share an exception with other objects: $text"
        }
        set value [lindex $text end]
        set head  [lrange $text 0 end-1]
        lappend lines [list bounds "$head $value $side" $ports]
        foreach port $ports {
          if {![dict exists $bounded $port]} continue
          set direction [expr {$side eq "-from" ? "input" : "output"}]
          set budget  [expr {[dict exists $offset_of $port.max] ? [dict get $offset_of $port.max] : 0.0}]
          set arrival 0.0
          if {$direction eq "input" && [dict exists $reference_of $port]} {
            set arrival [lindex [dict get $arrival_of $corner [dict get $reference_of $port]] 1]
          }

          # Clocks that the view joins at one pin, such as core_clk and
          # clk_g3, keep the worst path's latency. A path through to an
          # output gets a bound of its own, moved by that output's budget
          # offset.
          set far {}
          dict for {clock found} [dict get $bounded $port] {
            lassign $found latency slack end
            set source [source_of $clock]
            if {![dict exists $far $source] || $slack < [lindex [dict get $far $source] 1]} {
              dict set far $source [list $latency $slack $end]
            }
          }
          dict for {source found} $far {
            lassign $found latency slack end
            if {$direction eq "input" && $end ne "register"} {
              set key [key_name $port].[key_name $end]
              dict set offsets $key [format %.2f [expr {$budget - $arrival + [dict get $offset_of $end.max]}]]
              set objects "-from \[get_ports {$port}\] -to \[get_ports {$end}\]"
            } elseif {$direction eq "input"} {
              set key [key_name $port].$source
              dict set offsets $key [format %.2f [expr {$budget - $arrival - $latency}]]
              set objects "-from \[get_ports {$port}\] -to \[get_clocks {$source}\]"
            } else {
              set key [key_name $port].$source
              dict set offsets $key [format %.2f [expr {$budget + $latency}]]
              set objects "-from \[get_clocks {$source}\] -to \[get_ports {$port}\]"
            }
            lappend lines [list bounds "$head \[expr {$value + \$tpg_offset($key)}\] $objects" {}]
          }
        }
      }
      set_timing_derate {
        # The views carry the derates in their checks but not in their
        # delays, so the derates of the whole block stay. Those of cells
        # inside it (the SRAMs) go.
        if {[llength [names_of [objects $last] lib_cell]]} continue
        lappend lines [list derates "set_timing_derate [list {*}$arguments]" {}]
      }
      default {
        error "handoff_sdc.tcl: $command is not handled"
      }
    }
  }
  return [list $lines $offsets]
}

# ----------------------------------------------------------------------------
# Port lists
# ----------------------------------------------------------------------------
# A bus whose bits all share one command is written as name[*].
proc port_list {ports all_ports} {
  set kept {}
  set done {}
  foreach port [lsort -dictionary $ports] {
    if {![regexp {^(.+)\[(\d+)\]$} $port -> bus bit]} {
      lappend kept $port
      continue
    }
    if {$bus in $done} continue
    set members [lsearch -all -inline -glob $ports "$bus\\\[*"]
    set total   [lsearch -all -inline -glob $all_ports "$bus\\\[*"]
    if {[llength $members] == [llength $total]} {
      lappend kept "$bus\[*\]"
      lappend done $bus
    } else {
      lappend kept $port
    }
  }
  return $kept
}

proc join_lines {lines} {
  set order {}
  set ports_of {}
  set all_ports {}
  foreach line $lines {
    lassign $line section text ports
    set key [list $section $text]
    if {![dict exists $ports_of $key]} {
      lappend order $key
      dict set ports_of $key {}
    }
    dict lappend ports_of $key {*}$ports
    lappend all_ports {*}$ports
  }
  set all_ports [lsort -unique $all_ports]
  set joined {}
  foreach key $order {
    lassign $key section text
    set ports [dict get $ports_of $key]
    if {[llength $ports]} {
      append text " \[get_ports {[port_list [lsort -unique $ports] $all_ports]}\]"
    }
    dict lappend joined $section $text
  }
  return $joined
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The commands must come out the same at every corner; only the offsets
# differ.
set commands ""
foreach corner $corners {
  lassign [translate [read_raw $work/${mode}_$corner.raw.sdc] $corner] lines offsets
  set joined [join_lines $lines]
  if {$commands eq ""} {
    set commands $joined
  } elseif {$joined ne $commands} {
    error "handoff_sdc.tcl: the constraints of $mode differ between corners [lindex $corners 0] and $corner"
  }
  dict set offsets_of $corner $offsets
}

# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------
set titles {
  clocks      "Clocks"
  cases       "Case analysis"
  environment "Drivers and loads"
  derates     "On-chip variation"
  budgets     "Port budgets"
  bounds      "Bounded ports"
  exceptions  "Exceptions"
}
set rule "# [string repeat = 76]"
set thin "# [string repeat - 76]"

set out [open $::env(VIEWS_HANDOFF_SDC) w]
puts $out $rule
puts $out "# [file tail $::env(VIEWS_HANDOFF_SDC)]   $top in $mode, for the integrator"
puts $out $rule
puts $out "# Generated by 'make views' (views.mk) from the routed layout; do not edit."
puts $out "# Times in ps, capacitances in fF. The port budgets count from the clock"
puts $out "# ports. Their offsets hold the clock arrival at the block's registers and"
puts $out "# what flat timing credits back on a shared clock path, and they differ"
puts $out "# by corner, so set tpg_corner to the corner of the Liberty view in use"
puts $out "# ([join $corners {, }]) before reading this file."
puts $out ""
puts $out "if {!\[info exists tpg_corner\] || \$tpg_corner ni {$corners}} {"
puts $out "  error \"$top $mode: set tpg_corner to one of $corners before reading this file\""
puts $out "}"
puts $out ""
puts $out "# Budget and bound offsets by corner, ps"
puts $out "array set tpg_offset \[dict get {"
foreach corner $corners {
  puts $out "  $corner {"
  dict for {key value} [dict get $offsets_of $corner] {
    puts $out [format "    %-30s %9.2f" $key $value]
  }
  puts $out "  }"
}
puts $out "} \$tpg_corner\]"

dict for {section title} $titles {
  if {![dict exists $commands $section]} continue
  puts $out ""
  if {$title ne ""} {
    puts $out $thin
    puts $out "# $title"
    puts $out $thin
  }
  foreach text [dict get $commands $section] {
    puts $out $text
  }
}
close $out
puts "handoff_sdc.tcl: $::env(VIEWS_HANDOFF_SDC)"
