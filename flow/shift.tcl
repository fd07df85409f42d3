# ----------------------------------------------------------------------------
# shift.tcl : hold repair under the scan shift constraints
# ----------------------------------------------------------------------------

set flow_input cts
set flow_clocks_propagated 1
set flow_sdc $::env(FLOW_SHIFT_SDC)
source [file join [file dirname [info script]] setup.tcl]

if {![info exists hold_margin]} {
  set hold_margin 10
}

# In shift the ingest clock mux and the scan clock join domains that are
# apart in functional mode, so the crossings between them become paths of
# one clock with a hold check. The functional repair cannot see them, and
# they are repaired here, before routing.
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

flow_report shift
flow_save shift
