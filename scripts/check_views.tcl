# ============================================================================
# check_views.tcl   Port slacks of the Liberty view against flat timing
# ============================================================================

# Largest difference of a slack, as a share of the port's clock period
set limit_share 0.02

set side   $::env(CHECK_SIDE)
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set top    $::env(CHECK_TOP)

foreach library $::env(CHECK_LIBS) { read_liberty $library }

# Worst slack of a port in ps, or INF where no check reaches it, and the
# period of the clock at the far end of that path. A bounded path that
# stops at a pin of logic held by case analysis has no register or port
# behind it, and the view has no such path, so it is left out and counted.
set dead_ends 0
proc port_slack {port side} {
  set where [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst INF
  set period ""
  foreach end [find_timing_paths $where $port -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
    set clock [$end target_clk]
    set pin [$end pin]
    if {($clock eq "NULL" || $clock eq "") && ![get_property $pin is_port]} {
      incr ::dead_ends
      continue
    }
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
      set period [expr {$clock eq "NULL" || $clock eq "" ? "" : [get_property $clock period]}]
    }
  }
  if {$worst ne "INF"} { set worst [format %.2f $worst] }
  list $worst $period
}

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
if {$side eq "flat"} {
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
  read_verilog $::env(CHECK_NETLIST)
  link_design $top
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)

  # Clock ports, in use in this mode or not, and ports held constant have
  # no slack of their own and are left out of the comparison.
  set clock_ports $::env(CHECK_CLOCK_PORTS)
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} { lappend clock_ports [get_full_name $source] }
    }
  }
  set written [file rootname $::env(CHECK_TABLE)].sdc
  write_sdc $written
  set file [open $written]
  set constant_ports [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} [read $file]]
  close $file
  set constant_ports [lmap {match port} $constant_ports { set port }]

  set mode_period [get_property [get_clocks $::env(CHECK_CLOCK)] period]
  set out [open $::env(CHECK_TABLE) w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set kind data
    if {$name in $clock_ports} { set kind clock }
    if {$name in $constant_ports} { set kind constant }
    lassign [port_slack $port max] setup period
    lassign [port_slack $port min] hold
    if {$period eq ""} { set period $mode_period }
    puts $out [list $name $kind $setup $hold $period]
  }
  close $out
  puts "check_views: $dead_ends bounded paths end in logic held by case analysis"
  puts "check_views: flat timing of $mode at $corner in $::env(CHECK_TABLE)"
  exit 0
}

# ----------------------------------------------------------------------------
# Top with the Liberty view
# ----------------------------------------------------------------------------
# The top has the block's ports and passes each straight to it, so that the
# hand-off SDC applies unchanged.
set netlist [open $::env(CHECK_NETLIST)]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[llength $declarations] && [regexp {^\s*wire\s|\(} $line]} break
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  }
}
close $netlist
if {![llength $declarations]} {
  puts "FAIL  viewcheck $mode $corner  no port declarations in $::env(CHECK_NETLIST)"
  exit 1
}

set wrapper [file rootname $::env(CHECK_TABLE)].top.v
set out [open $wrapper w]
puts $out "module ${top}_view ([join [lmap declaration $declarations { lindex $declaration 2 }] {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $out "  $direction $range $name;"
}
puts $out "  $top block ([join [lmap declaration $declarations { set name [lindex $declaration 2]; format ".%s(%s)" $name $name }] {, }]);"
puts $out "endmodule"
close $out

read_liberty $::env(CHECK_VIEW)
read_verilog $wrapper
link_design ${top}_view
set tpg_corner $corner
read_sdc $::env(CHECK_SDC)

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Setup slacks must exist on both sides. Hold slacks must exist on both or
# on neither, as where the mode declares a port's hold false.
set file [open $::env(CHECK_TABLE)]
set flat {}
foreach line [split [string trim [read $file]] \n] {
  dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $file

set result [open $::env(CHECK_RESULT) w]
set compared 0
set failures {}
set worst [list -1.0 "" "" 1.0]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $flat $name]} {
    lappend failures "$name: not in the flat design"
    continue
  }
  lassign [dict get $flat $name] kind flat_max flat_min period
  dict unset flat $name
  set limit [expr {$limit_share * $period}]
  if {$kind ne "data"} continue
  incr compared
  set view_max [lindex [port_slack $port max] 0]
  set view_min [lindex [port_slack $port min] 0]
  puts $result [list $name $flat_max $view_max $flat_min $view_min $period]
  foreach check {setup hold} flat_slack [list $flat_max $flat_min] view_slack [list $view_max $view_min] {
    if {$flat_slack eq "INF" && $view_slack eq "INF" && $check eq "hold"} continue
    if {$flat_slack eq "INF" || $view_slack eq "INF"} {
      lappend failures "$name: $check slack $flat_slack flat, $view_slack in the view"
      continue
    }
    set difference [expr {abs($view_slack - $flat_slack)}]
    if {$difference / $period > [lindex $worst 0] / [lindex $worst 3]} {
      set worst [list $difference $name $check $period]
    }
    if {$difference > $limit} {
      lappend failures [format "%s: %s slack %.2f flat, %.2f in the view" $name $check $flat_slack $view_slack]
    }
  }
}
foreach name [dict keys $flat] {
  lappend failures "$name: not a port of the view"
}
close $result

lassign $worst difference port check period
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%-4s  viewcheck %-5s %s  worst %6.2f ps (%4.2f%% of %.0f ps) at %s %s, %d ports" \
        $verdict $mode $corner $difference [expr {100.0 * $difference / $period}] $period $port $check $compared]
foreach failure [lrange $failures 0 9] {
  puts "      $failure"
}
if {[llength $failures] > 10} {
  puts "      and [expr {[llength $failures] - 10}] more"
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
