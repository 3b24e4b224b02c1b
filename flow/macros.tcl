# ============================================================================
# macros.tcl   Placement of the 30 SRAM macros
# ============================================================================
# Every macro has its pins on the left edge, so it is placed R0 (pins west)
# or MY (pins east), never rotated, and faces its channel or its logic.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

source $::env(FLOW_SCRIPTS)/plan.tcl
source $::env(FLOW_SCRIPTS)/macro_stores.tcl

# ----------------------------------------------------------------------------
# Replay wall
# ----------------------------------------------------------------------------
# Eight banks of two macros, four high, in two facing column pairs; the two
# macros of a bank face each other across the pair's channel.
set ram_width  [width_of [lindex $replay_data 0]]
set ram_height [height_of [lindex $replay_data 0]]
set wall_x0    [expr {$core_x0 + $west_strip}]
set wall_y0    [snap [expr {$core_y0 + (($core_y1 - $core_y0) - 4 * $ram_height) / 2}] $grid_y]
set column_x   [list $wall_x0 \
                     [expr {$wall_x0 + $ram_width + $channel}] \
                     [expr {$wall_x0 + 2 * $ram_width + $channel}] \
                     [expr {$wall_x0 + 3 * $ram_width + 2 * $channel}]]
set wall_x1    [expr {$wall_x0 + 4 * $ram_width + 2 * $channel}]

for {set bank 0} {$bank < 8} {incr bank} {
  set pair [expr {$bank / 4}]
  set y    [expr {$wall_y0 + ($bank % 4) * $ram_height}]
  put [lindex $replay_data [expr {2 * $bank}]]     [lindex $column_x [expr {2 * $pair}]]     $y MY
  put [lindex $replay_data [expr {2 * $bank + 1}]] [lindex $column_x [expr {2 * $pair + 1}]] $y R0
}

# ----------------------------------------------------------------------------
# North row
# ----------------------------------------------------------------------------
# Pattern store P0-P5 next to the crossbar, script store S0-S3 towards the
# script engine in the east, as five facing pairs along the top edge.
set north_row [concat [lrange $pattern_store 0 5] $script_store]
set north_x   $wall_x1
foreach {left right} $north_row {
  set y [expr {$core_y1 - [height_of $left]}]
  put $left  $north_x $y MY
  set north_x [expr {$north_x + [width_of $left] + $north_channel}]
  put $right $north_x $y R0
  set north_x [expr {$north_x + [width_of $right]}]
}
if {$north_x > $core_x1 - $east_strip} {
  utl::error FLW 902 [format "macros.tcl: the north row ends at %.2f um, inside the east strip" $north_x]
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# P6-P7, then the replay index facing the outstanding-request table, both
# beside the credit gate and tag manager.
set south_x $wall_x1
foreach {left right} [list [lindex $pattern_store 6] [lindex $pattern_store 7] \
                           [lindex $replay_index 0] [lindex $outstanding 0]] {
  put $left  $south_x $core_y0 MY
  set south_x [expr {$south_x + [width_of $left] + $channel}]
  put $right $south_x $core_y0 R0
  set south_x [expr {$south_x + [width_of $right]}]
}
