# ============================================================================
# global_route_open.tcl   Routing guides of the global route stage
# ============================================================================
# Runs in OpenROAD on the DEF of the global route stage. The layout tool's
# own global route, which the repairs of that stage time, stops once no gcell
# edge lacks tracks, and leaves edges over the adjusted capacity (record
# R19). OpenROAD's global router works until none is left, on the same
# placement, layers and reserves, with the slowest nets routed first and
# their layers chosen by resistance, as gen3 at SS times them. Its guides
# lead the detailed route. It fails on any edge over the adjusted capacity.

foreach lef $::env(GUIDE_LEFS) { read_lef $lef }
foreach lib $::env(GUIDE_LIBS) { read_liberty $lib }
read_def $::env(GUIDE_DEF)
read_sdc $::env(GUIDE_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# The layers and reserves of the global route stage
source $::env(FLOW_SCRIPTS)/global_route_layers.tcl

global_route -congestion_iterations 30 -critical_nets_percentage 30 -resistance_aware -verbose \
  -congestion_report_file $::env(GUIDE_CONGESTION)
write_guides $::env(GUIDE_FILE)
puts "global_route_open.tcl: guides written, no gcell edge over the adjusted capacity"
