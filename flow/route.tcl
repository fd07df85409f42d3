# ----------------------------------------------------------------------------
# route.tcl : global and detailed routing with repair between
# ----------------------------------------------------------------------------

# The top's clock trunk is routed before the signal nets, in a stage of its
# own, and keeps its wires here.
set flow_input $::env(FLOW_ROUTE_INPUT)
set flow_clocks_propagated 1
set flow_shift_mode 1
source [file join [file dirname [info script]] setup.tcl]

if {![info exists hold_margin]} {
  set hold_margin 10
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M3 0.50
set_global_routing_layer_adjustment M4-$top_routing_layer 0.25
global_route -congestion_report_file $flow_build/reports/congestion.rpt

estimate_parasitics -global_routing
flow_report global_route_initial
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Hold in shift
# ----------------------------------------------------------------------------

# The shift stage met hold in shift on placed wires, and the repair above
# sees the functional mode alone. The shift mode is added here and its hold
# repaired on the global routes with both modes timed. Hold repair can
# still take slack from setup paths that already miss, so where functional
# setup or hold has fallen below both its figure before and its margin,
# both are repaired once more.
set functional [flow_slacks $flow_corners]
puts "functional before the shift repair:\n[flow_slack_text $flow_corners]"
flow_add_shift_mode
estimate_parasitics -global_routing
puts "shift before repair:\n[flow_slack_text $flow_shift_scenes]"
set cells_before [llength [[flow_block] getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "route: shift hold repair added [expr {[llength [[flow_block] getInsts]] - $cells_before}] buffers"
if {[flow_functional_lost $functional]} {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}

detailed_placement
check_placement
global_route -congestion_report_file $flow_build/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
flow_hook global_route
flow_clock_report global_route
flow_report global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The technology has no antenna rules, so the router's antenna cure finds
# nothing to do here. M1 is kept for pin access only. Router jogs on M1
# crossed the short horizontal pin stubs of some cells, and the contact
# under such a stub is then no longer exactly as wide as its M1, which
# breaks V0.M1.AUX.3.
set bottom_routing_layer M2
detailed_route -output_drc $flow_build/reports/route_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer

# A pass with another seed keeps the sound wires and reroutes only around
# what the first one left, a marker or two at a crowded pin. At the top
# a marker outlasted one such pass, so up to three are made.
foreach seed {7 11 19} {
  if {[file size $flow_build/reports/route_drc.rpt] == 0} {
    break
  }
  detailed_route -output_drc $flow_build/reports/route_drc.rpt -or_seed $seed \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer
}
flow_hook detailed_route

# The database is written before extraction, which drops the router's
# patches.
flow_save route 1

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
flow_clock_report route
flow_report route
