# ============================================================================
# outline.tcl   Die and core outline from the synthesized area
# ============================================================================
# Run on the synthesized database; writes DIE_AREA and CORE_AREA for make.

set utilization 0.62
set margin      2.16

read_db $::env(OUTLINE_DB)
source $::env(FLOW_PLAN)
set aspect $core_aspect
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Flip-flops are counted as the scan flip-flops that replace them.
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_area / $core_width}]

# A core too small for the macro plan grows at the same aspect.
lassign [plan_minimum] least_width least_height
set scale [expr {max(1.0, $least_width / $core_width, $least_height / $core_height)}]
if {$scale > 1.0} {
  puts [format "Outline: the macro plan needs %.1f x %.1f um, so the core grows by %.1f%%" \
    $least_width $least_height [expr {100.0 * ($scale - 1.0)}]]
  set core_width  [expr {$core_width * $scale}]
  set core_height [expr {$core_height * $scale}]
}

set core_height [snap_up $core_height $grid_y]
set core_width  [snap_up $core_width [expr {8 * $grid_x}]]

set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

puts [format "Outline: cells %.1f um2 (%d flip-flops as scan), macros %.1f um2" $cell_area $flops $macro_area]
puts [format "Outline: core %.3f x %.3f um, %.1f um2, utilization %.1f%%" $core_width $core_height \
  [expr {$core_width * $core_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set out [open $::env(OUTLINE_FILE) w]
puts $out "# Written by flow/outline.tcl from the synthesized netlist"
puts $out [format "export CELL_AREA_UM2  = %.1f" $cell_area]
puts $out [format "export MACRO_AREA_UM2 = %.1f" $macro_area]
puts $out [format "export DIE_AREA       = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA      = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $out
