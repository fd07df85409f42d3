# ----------------------------------------------------------------------------
# power.tcl : standard-cell power of both routed levels from activity
# ----------------------------------------------------------------------------

set power_step $::env(POWER_STEP)
set platform   $::env(FLOW_PLATFORM)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# ============================================================================
# Parasitics of one level
# ============================================================================

# The platform's rules hold a single process model, so one extraction
# serves both corners.
if {$power_step eq "extract"} {
  read_db $::env(POWER_DB)
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(POWER_SPEF)
  exit 0
}

# ============================================================================
# Power of one corner
# ============================================================================

set corner   $::env(POWER_CORNER)
set code     [dict get {typical TT slow SS} $corner]
set out_path $::env(POWER_OUT)
set lanes    {0 1 2 3 4 5 6 7}

# Report items
set runs  {full parked}
set items {}
foreach run $runs {
  lappend items ${run}_pins_expected ${run}_pins_found ${run}_inputs_expected ${run}_inputs_found \
                ${run}_mw ${run}_clock_mw ${run}_sequential_mw ${run}_combinational_mw \
                ${run}_lanes_mw ${run}_top_mw ${run}_memory_mw
}
lappend items vectorless_full_mw vectorless_parked_mw
set values [dict create]
foreach item $items {
  dict set values $item unknown
}

# The whole file is written again after each figure, so that a crash
# leaves the figures not yet measured as unknown.
proc power_set {item value} {
  dict set ::values $item $value
  file mkdir [file dirname $::out_path]
  set out [open $::out_path.new w]
  foreach name $::items {
    puts $out [format "%-28s %s" $name/$::code [dict get $::values $name]]
  }
  close $out
  file rename -force $::out_path.new $::out_path
  puts "power: $item/$::code $value"
}

file delete -force $out_path
power_set full_mw unknown

# Libraries
set lib_dir $platform/lib/NLDM
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_$release.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}

# The memories have a typical view only. They are read so that their pins
# load the nets, and their own power is left out of every figure.
foreach cell {fakeregfile_64x64 fakeregfile_128x64 fakeram7_128x64
              fakeram7_2048x39 fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$cell.lib
}

# Netlists and parasitics
read_verilog $::env(POWER_LANE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design skt_top

read_spef $::env(POWER_TOP_SPEF)
foreach lane $lanes {
  read_spef -path u_lane$lane $::env(POWER_LANE_SPEF)
}

# Constraints
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Activities are counted per core_clk period. Every pin named in a file must
# be found, so that a renamed register cannot drop out unnoticed.
set power_clock core_clk

proc power_pins {activity duty names} {
  set found [get_pins -quiet $names]
  incr ::pins_expected [llength $names]
  incr ::pins_found [llength $found]
  if {[llength $found] > 0} {
    set_power_activity -pins $found -activity $activity -duty $duty -clock $::power_clock
  }
}

proc power_inputs {activity duty names} {
  set found [get_ports -quiet $names]
  incr ::inputs_expected [llength $names]
  incr ::inputs_found [llength $found]
  if {[llength $found] > 0} {
    set_power_activity -input_ports $found -activity $activity -duty $duty -clock $::power_clock
  }
}

# Memories and pads are left out of the standard-cell figures.
proc power_figures {run} {
  set scene [sta::find_scene $::corner]
  set power [sta::design_power $scene]
  set total [expr {[lindex $power 3] - [lindex $power 19] - [lindex $power 23]}]
  power_set ${run}_mw [format %.3f [expr {$total * 1e3}]]
  power_set ${run}_sequential_mw [format %.3f [expr {[lindex $power 7] * 1e3}]]
  power_set ${run}_combinational_mw [format %.3f [expr {[lindex $power 11] * 1e3}]]
  power_set ${run}_clock_mw [format %.3f [expr {[lindex $power 15] * 1e3}]]
  power_set ${run}_memory_mw [format %.3f [expr {[lindex $power 19] * 1e3}]]

  # The hierarchical lanes report no power of their own here, so the top's
  # own cells are summed and the lanes take the rest.
  set top_total 0.0
  foreach inst [get_cells -filter "ref_name != skt_lane && ref_name !~ fake* && ref_name !~ FILLER* && ref_name !~ TAPCELL*" *] {
    set top_total [expr {$top_total + [lindex [sta::instance_power $inst $scene] 3]}]
  }
  power_set ${run}_top_mw [format %.3f [expr {$top_total * 1e3}]]
  power_set ${run}_lanes_mw [format %.3f [expr {($total - $top_total) * 1e3}]]
}

foreach run $runs {
  set ::pins_expected 0
  set ::pins_found 0
  set ::inputs_expected 0
  set ::inputs_found 0
  source $::env(POWER_ACTIVITY_DIR)/$run.tcl
  power_set ${run}_pins_expected $::pins_expected
  power_set ${run}_pins_found $::pins_found
  power_set ${run}_inputs_expected $::inputs_expected
  power_set ${run}_inputs_found $::inputs_found
  report_activity_annotation
  power_figures $run
  report_power > [file rootname $out_path].$run.rpt
}

# ----------------------------------------------------------------------------
# Vectorless estimate
# ----------------------------------------------------------------------------

# The same estimate as flat timing's, on the same database for comparison:
# 0.1 a cycle at every register output and input with the nine regional
# gates held open, then no activity with the gates closed.
set enables [get_pins {u_clock_root.u_decision_gate.u_icg/ENA u_clock_root.u_lane_gate*.u_icg/ENA}]
if {[llength $enables] == 9} {
  set scene [sta::find_scene $corner]
  set_case_analysis 1 $enables
  set_power_activity -global -activity 0.1 -duty 0.5
  set power [sta::design_power $scene]
  power_set vectorless_full_mw [format %.3f [expr {([lindex $power 3] - [lindex $power 19] - [lindex $power 23]) * 1e3}]]

  unset_case_analysis $enables
  set_case_analysis 0 $enables
  set_power_activity -global -activity 0 -duty 0
  set power [sta::design_power $scene]
  power_set vectorless_parked_mw [format %.3f [expr {([lindex $power 3] - [lindex $power 19] - [lindex $power 23]) * 1e3}]]
} else {
  puts "power: [llength $enables] regional gate enables found, 9 expected"
}

puts [read [open $out_path]]
