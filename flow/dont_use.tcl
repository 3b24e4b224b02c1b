# ============================================================================
# dont_use.tcl   Barred cells for steps that resize before placement
# ============================================================================
# The stock floorplan and detail placement steps repair timing without
# reading DONT_USE_CELLS, and a database does not keep the list.

set_dont_use $::env(DONT_USE_CELLS)
