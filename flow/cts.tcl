# ----------------------------------------------------------------------------
# cts.tcl : clock tree, timing and hold repair
# ----------------------------------------------------------------------------

set flow_input place
source [file join [file dirname [info script]] setup.tcl]

set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# At the top the trunk is placed by the floorplan. Trees are built only on
# the nets below its taps, and behind the gates that drive registers.
set tree_options [list -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_R -max_skew 40]
if {$flow_level eq "skt_top"} {
  set tap [[flow_block] findNet clock_tap_top]
  set tree_nets [list clock_tap_top]
  foreach iterm [$tap getITerms] {
    set gate [$iterm getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
    }
  }
  lappend tree_options -clk_nets $tree_nets
}
clock_tree_synthesis {*}$tree_options
flow_hook cts

set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

report_clock_skew > $flow_build/reports/cts.skew.rpt
flow_report cts
flow_save cts
