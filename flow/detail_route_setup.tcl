# ============================================================================
# detail_route_setup.tcl   Guides for the detailed route
# ============================================================================
# The detailed route follows the guides of the open global route, which ends
# with no gcell edge over the adjusted capacity (global_route_open.tcl).
read_guides $::env(RESULTS_DIR)/5_1_grt_open.guide
puts "detail_route_setup.tcl: guides of the open global route read"
