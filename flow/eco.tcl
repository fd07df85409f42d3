# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ----------------------------------------------------------------------------

set flow_input route
set flow_clocks_propagated 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] extract.tcl]

if {![info exists hold_margin]} {
  set hold_margin 10
}

proc eco_cell_count {} {
  return [llength [[flow_block] getInsts]]
}

proc eco_master_count {} {
  set masters {}
  foreach inst [[flow_block] getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
  return [join $masters]
}

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Routing of the changed nets
# The router runs only when a cell was added or resized.
proc eco_route {cells_before masters_before} {
  global flow_build top_routing_layer
  if {[eco_cell_count] == $cells_before && [eco_master_count] eq $masters_before} {
    puts "eco: nothing changed"
    close [open $flow_build/reports/eco_drc.rpt w]
    return
  }
  detailed_route -output_drc $flow_build/reports/eco_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
  foreach seed {7 11 19} {
    if {[file size $flow_build/reports/eco_drc.rpt] == 0} {
      break
    }
    detailed_route -output_drc $flow_build/reports/eco_drc.rpt -or_seed $seed \
      -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
  }
}

flow_extract
flow_report eco_before

set cells_before [eco_cell_count]
set masters_before [eco_master_count]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
eco_route $cells_before $masters_before

# ----------------------------------------------------------------------------
# Further rounds on the routed wires
# ----------------------------------------------------------------------------

# Repair judges the nets that it adds or changes by estimated wires. Where
# their routed wires leave a miss, each further round repairs once more on
# the newly extracted wires, without new slew buffers.
foreach round {2 3} {
  flow_extract
  if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
    break
  }
  puts "eco: round $round"
  set cells_before [eco_cell_count]
  set masters_before [eco_master_count]
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement
  global_route -end_incremental
  eco_route $cells_before $masters_before
}
flow_hook eco

flow_save eco 1

flow_extract
flow_clock_report eco
flow_report eco
