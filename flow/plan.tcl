# ============================================================================
# plan.tcl   Floorplan dimensions shared by the floorplan scripts
# ============================================================================

# Strips for the port registers and the first capture stage (west) and the
# second capture stage (east)
set west_strip    12.96
set east_strip     8.64

# Pin channels between facing macros of the replay wall and of the north
# row; macro groups abut back to back
set channel       10.0
set north_channel  9.4

# Placement grid: sites in x, rows and M4 tracks together in y
set grid_x       0.054
set grid_y       2.16

proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap    {value step} { expr {round($value / $step) * $step} }

# Macro sizes: the height snapped up to rows, the width exact, because back
# to back macros must touch. A gap under the M4 spacing between their
# obstructions is a spacing fault that the router cannot mend.
proc macro_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] \
       [snap_up [ord::dbu_to_microns [$master getHeight]] $::grid_y]
}

# Least core that holds the macro plan: replay wall and north row side by
# side, north row over the south-edge macros.
proc plan_minimum {} {
  global west_strip east_strip channel north_channel
  lassign [macro_size fakeram_256x64]  narrow_width narrow_height
  lassign [macro_size fakeram_256x128] wide_width wide_height
  set wall  [expr {4 * $narrow_width + 2 * $channel}]
  set north [expr {5 * (2 * $wide_width + $north_channel)}]
  set width [expr {$west_strip + $wall + $north + $east_strip}]
  set height [expr {max(4 * $narrow_height, 2 * $wide_height + 20.0)}]
  list $width $height
}
