# ============================================================================
# scan_swap.tcl   Flip-flops to scan flip-flops
# ============================================================================
# Every DFFHQNx* becomes the SDFHx* of the same drive and flavour, with SE on
# scan_en. SI stays open until the chains are stitched after placement.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Flip-flops to swap, found before any instance is replaced
set targets {}
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    lappend missing $master_name
  } else {
    lappend targets [$inst getName] $scan_master
  }
}

# The scan twin has two more pins, so each instance is made anew under its name.
set swapped 0
foreach {name scan_master} $targets {
  set inst [$block findInst $name]
  set nets {}
  foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
if {[llength $missing]} {
  utl::error FLW 921 "scan_swap.tcl: no scan flip-flop for [lsort -unique $missing]"
}
# Only the reset synchronizers' flip-flops, which reset asynchronously, stay
# off the chains.
set left {}
set unscanned 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $name]} {
    incr unscanned
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
    lappend left "[$inst getName] ($name)"
  }
}
if {[llength $left]} {
  utl::error FLW 922 "scan_swap.tcl: [llength $left] flip-flops have no scan twin, such as [lindex $left 0]"
}
puts "scan_swap.tcl: $swapped flip-flops swapped to scan flip-flops, $unscanned with asynchronous reset left as they are"
