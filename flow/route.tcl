# ----------------------------------------------------------------------------
# route.tcl : global and detailed routing with repair between
# ----------------------------------------------------------------------------

set flow_input cts
set flow_clocks_propagated 1
source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M3 0.50
set_global_routing_layer_adjustment M4-$top_routing_layer 0.25
global_route -congestion_report_file $flow_build/reports/congestion.rpt

estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -congestion_report_file $flow_build/reports/congestion_repaired.rpt
flow_hook global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $flow_build/reports/route_drc.rpt \
  -bottom_routing_layer M1 -top_routing_layer $top_routing_layer
flow_hook detailed_route

flow_report route
flow_save route
