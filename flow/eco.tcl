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

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# The router runs only when a cell was added or resized.
if {[eco_cell_count] != $cells_before || [eco_master_count] ne $masters_before} {
  detailed_route -output_drc $flow_build/reports/eco_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
  foreach seed {7 11 19} {
    if {[file size $flow_build/reports/eco_drc.rpt] == 0} {
      break
    }
    detailed_route -output_drc $flow_build/reports/eco_drc.rpt -or_seed $seed \
      -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
  }
} else {
  puts "eco: nothing changed"
  close [open $flow_build/reports/eco_drc.rpt w]
}
flow_hook eco

flow_save eco 1

flow_extract
flow_clock_report eco
flow_report eco
