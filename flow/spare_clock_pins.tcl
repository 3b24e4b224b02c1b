# ============================================================================
# spare_clock_pins.tcl   Spare flip-flops and clock gates around the tree
# ============================================================================
# Spares with a clock pin are kept from the repairs once the chains are
# stitched. The tree builder stops on a kept sink, so they are freed while
# the tree is built and kept again before the repairs that follow it. Set
# spare_clock_keep to 0 or 1 before sourcing.

set spare_clock_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_c* [$inst getName]]} continue
  if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch $spare_clock_keep
  incr spare_clock_count
}
puts "spare_clock_pins.tcl: $spare_clock_count spares with a clock pin [expr {$spare_clock_keep ? {kept} : {freed}}]"
