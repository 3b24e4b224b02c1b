# ============================================================================
# reset_path.tcl   Core reset gate of tx_valid beside its pins
# ============================================================================
# The asynchronously asserted core reset takes tx_valid down through the
# reset synchronizer's output gate. That port-to-port path has only the Gen2
# output budget left of its bound, so the synchronizer and every cell between
# core_rst_n and tx_valid move to the corner where both pins stand.

set block [ord::get_db_block]

set path_cells [lmap cell [get_cells -quiet u_clkrst.u_core_rst_sync.*] { get_full_name $cell }]
set fanin [lmap cell [get_fanin -to [get_ports tx_valid] -only_cells -flat] { get_full_name $cell }]
foreach cell [get_fanout -from [get_ports core_rst_n] -only_cells -flat] {
  if {[get_full_name $cell] in $fanin} { lappend path_cells [get_full_name $cell] }
}
if {![llength $path_cells]} { utl::error FLW 951 "reset_path.tcl: no cell between core_rst_n and tx_valid" }

# Midway between the two pins, just inside the core
set core [$block getCoreArea]
set sum_x 0
set sum_y 0
foreach name {core_rst_n tx_valid} {
  set box [[$block findBTerm $name] getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set inset [ord::microns_to_dbu 2.0]
set x [expr {min(max($sum_x / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
set y [expr {min(max($sum_y / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]

set moved 0
foreach name [lsort -unique $path_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts [format "reset_path.tcl: %d cells to x = %.1f, y = %.1f um" $moved [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
