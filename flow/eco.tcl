# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ----------------------------------------------------------------------------

set flow_input route
set flow_clocks_propagated 1
set flow_shift_mode 1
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
# The router runs only when a cell was added or resized. The layout gate
# reads "eco: nothing changed" as a stage without a router pass, so that
# line is written once, after the last repair, and only then.
set eco_routed 0
proc eco_route {cells_before masters_before} {
  global flow_build top_routing_layer eco_routed
  if {[eco_cell_count] == $cells_before && [eco_master_count] eq $masters_before} {
    puts "eco: no cell changed since the last repair"
    return
  }
  set eco_routed 1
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

# Both modes hold test_mode and scan_en constant, so the timer gives their
# nets no slew and repair_design would pass them by, while sign-off judges
# their slew. They are freed for this repair and held again after it.
set test_ports [get_ports {test_mode scan_en}]
global_route -start_incremental
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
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

# ----------------------------------------------------------------------------
# Hold in shift
# ----------------------------------------------------------------------------

# The repair above sees the functional mode alone. The shift mode is added
# on the extracted wires and its hold repaired with both modes timed. Where
# functional setup or hold then falls below both its figure before and its
# margin, one more round repairs both modes together.
flow_add_shift_mode
flow_extract
set functional [flow_slacks $flow_corners]
puts "functional before the shift repair:\n[flow_slack_text $flow_corners]"
puts "shift before repair:\n[flow_slack_text $flow_shift_scenes]"
set cells_before [eco_cell_count]
set masters_before [eco_master_count]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
puts "eco: shift hold repair added [expr {[eco_cell_count] - $cells_before}] buffers"
eco_route $cells_before $masters_before

flow_extract
if {[flow_functional_lost $functional]} {
  puts "eco: functional round after the shift repair"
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
if {!$eco_routed} {
  puts "eco: nothing changed"
  close [open $flow_build/reports/eco_drc.rpt w]
}
flow_hook eco

flow_save eco 1

flow_extract
flow_clock_report eco
flow_report eco
