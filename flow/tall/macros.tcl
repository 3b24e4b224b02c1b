# ============================================================================
# macros.tcl   Placement of the 30 SRAM macros, tall outline
# ============================================================================
# Every macro has its pins on the left edge, so it is placed R0 (pins west)
# or MY (pins east), never rotated, and faces its channel or its logic.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

source $::env(FLOW_PLAN)
source $::env(FLOW_SCRIPTS)/macro_stores.tcl

# ----------------------------------------------------------------------------
# Replay wall
# ----------------------------------------------------------------------------
# Eight banks of two macros, four high, in two facing column pairs, in the
# south-west corner beside the transmit port. Its channels open north into
# the middle band, where the back end lies.
set ram_width  [width_of [lindex $replay_data 0]]
set ram_height [height_of [lindex $replay_data 0]]
set wall_x0    [expr {$core_x0 + $west_strip}]
set wall_y0    $core_y0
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
# South band
# ----------------------------------------------------------------------------
# Script store S0-S3 as two facing pairs against the east edge, under the
# stream engines and the script engine. The outstanding-request table and,
# above it, the replay index stand back to back with them and face the wall
# across the index channel, toward the tag manager and the replay control.
# The index, half as wide as the table, keeps to S0 so that no pocket is
# left behind it.
set script_x0 [expr {$core_x1 - 2 * (2 * [width_of [lindex $script_store 0]] + $script_channel)}]
set south_x   $script_x0
foreach {left right} $script_store {
  put $left  $south_x $core_y0 MY
  set south_x [expr {$south_x + [width_of $left] + $script_channel}]
  put $right $south_x $core_y0 R0
  set south_x [expr {$south_x + [width_of $right]}]
}

set table [lindex $outstanding 0]
set index [lindex $replay_index 0]
set column_x [expr {$script_x0 - [width_of $table]}]
if {$column_x - $wall_x1 < $channel + 4.0} {
  utl::error FLW 903 [format "macros.tcl: the index channel is %.2f um, under %.1f um" [expr {$column_x - $wall_x1}] [expr {$channel + 4.0}]]
}
put $table $column_x $core_y0 R0
put $index [expr {$script_x0 - [width_of $index]}] [expr {$core_y0 + [height_of $table]}] R0

# ----------------------------------------------------------------------------
# North band
# ----------------------------------------------------------------------------
# Pattern store P0-P7 as four facing pairs along the north edge, from the
# west strip, over the crossbar in the middle band. The gap to the east
# strip holds the ring node under its pins.
set north_x $wall_x0
foreach {left right} $pattern_store {
  set y [expr {$core_y1 - [height_of $left]}]
  put $left  $north_x $y MY
  set north_x [expr {$north_x + [width_of $left] + $north_channel}]
  put $right $north_x $y R0
  set north_x [expr {$north_x + [width_of $right]}]
}
if {$north_x > $core_x1 - $east_strip} {
  utl::error FLW 902 [format "macros.tcl: the north band ends at %.2f um, inside the east strip" $north_x]
}
if {$core_y1 - [height_of [lindex $pattern_store 0]] - ($wall_y0 + 4 * $ram_height) < $middle_band} {
  utl::error FLW 904 "macros.tcl: the middle band is under $middle_band um"
}
