# ----------------------------------------------------------------------------
# flat_timing.tcl : parasitics and flat timing of both levels
# ----------------------------------------------------------------------------

set flat_step  $::env(FLAT_STEP)
set platform   $::env(FLOW_PLATFORM)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# ============================================================================
# Parasitics of one level
# ============================================================================

# The platform's rules hold a single process model, so one extraction
# serves every corner and is written once under each corner's name.
if {$flat_step eq "extract"} {
  set build $::env(FLOW_BUILD)
  read_db $build/final.odb
  source [file join [file dirname [info script]] extract.tcl]
  if {$::env(FLOW_LEVEL) in $extract_by_def_levels} {
    flow_extract_def $build/final.slow.spef
    file copy -force $build/final.slow.spef $build/final.fast.spef
  } else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach corner {slow fast} {
      write_spef $build/final.$corner.spef
    }
  }
  exit 0
}

# ============================================================================
# Flat timing of one corner and mode
# ============================================================================

set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set code      [dict get {slow SS fast FF} $corner]
set lane_dir  $::env(FLAT_LANE)
set top_dir   $::env(FLAT_TOP)
set out_path  $::env(FLAT_OUT)
set lanes     {0 1 2 3 4 5 6 7}

# Report items
set items {setup_wns_ps hold_wns_ps axil_setup_ps axil_hold_ps axil_reference_ps}
if {$mode eq "func"} {
  lappend items gate_enable_setup_ps gate_enable_hold_ps \
                power_full_mw power_parked_mw idle_share_pct \
                core_flops core_latency_min_ps core_latency_max_ps \
                axi_flops axi_latency_min_ps axi_latency_max_ps
} else {
  lappend items scan_flops scan_latency_min_ps scan_latency_max_ps
}
lappend items block_skew_ps top_skew_ps
foreach lane $lanes {
  lappend items lane${lane}_skew_ps
}
set values [dict create]
foreach item $items {
  dict set values $item unknown
}

# The whole file is written again after each figure, so that a crash
# leaves the figures not yet measured as unknown.
proc flat_set {item value} {
  dict set ::values $item $value
  file mkdir [file dirname $::out_path]
  set out [open $::out_path.new w]
  foreach name $::items {
    puts $out [format "%-36s %s" $name/$::mode/$::code [dict get $::values $name]]
  }
  close $out
  file rename -force $::out_path.new $::out_path
  puts "flat: $item/$::mode/$::code $value"
}

file delete -force $out_path
flat_set setup_wns_ps unknown

# Libraries
set lib_dir $platform/lib/NLDM
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_$release.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}

# The memories have a typical view only, used at both corners.
foreach cell {fakeregfile_64x64 fakeregfile_128x64 fakeram7_128x64
              fakeram7_2048x39 fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$cell.lib
}

# Netlists and parasitics
read_verilog $lane_dir/final.v
read_verilog $top_dir/final.v
link_design skt_top

read_spef $top_dir/final.$corner.spef
foreach lane $lanes {
  read_spef -path u_lane$lane $lane_dir/final.$corner.spef
}

# Constraints
# Ports budgeted against the mean clock arrival count from the top's own
# registers, as in the top's constraints, its sign-off and the views that
# the chip times the block by. Flat, the lanes' registers would set that
# mean, and none of them drives or captures the AXI4-Stream: the mean
# over the whole block lies 78 ps (func) and 98 ps (shift) after the
# stream slice's clock at the fast corner but about 16 ps at the slow one,
# and no delay on the outputs meets both that hold and their functional
# setup. The copy of the constraints read here differs in that call alone.
proc flat_top_mean_arrival {clock} {
  set_propagated_clock [get_clocks $clock]
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_lane* $name]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && [string is double -strict $early]} {
      lappend arrivals $name [expr {($late + $early) / 2.0}]
    }
  }
  if {[llength $arrivals] == 0} {
    error "flat: no register of the top on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest ""
  dict for {name arrival} $arrivals {
    if {$nearest eq "" || abs($arrival - $mean) < $distance} {
      set nearest $name
      set distance [expr {abs($arrival - $mean)}]
    }
  }
  puts [format "flat: %s mean arrival at %d registers of the top %.1f, reference %s" \
    $clock [dict size $arrivals] $mean $nearest]
  return [list -clock [get_clocks $clock] -reference_pin [get_pins $nearest]]
}

set sdc_copy [file rootname $out_path].sdc
set source [open $::env(FLAT_SDC)]
set text [read $source]
close $source
if {[regsub -all {\[at_mean_arrival } $text {[flat_top_mean_arrival } text] == 0} {
  error "flat: $::env(FLAT_SDC) sets no port against the mean arrival"
}
set target [open $sdc_copy w]
puts -nonewline $target $text
close $target

set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# The lanes' own constraints apply inside them: scan is idle in functional
# mode, and each ingest FIFO crossing is bounded to one core cycle with no
# hold check, which the top's constraints leave to the lane's timing view.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]

  # With scan_en at 0 a scan flop samples D alone, but the kit's checks at
  # SI carry no condition on SE, so the chains' hops would be timed as
  # functional paths. The equivalence proofs hold scan_en at 0 and show that
  # no SI reaches the function; the hops are timed in shift.
  set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set_false_path -to [get_pins -of_objects $scan_cells -filter "name == SI"]
  foreach lane $lanes {
    set_max_delay 680 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    set_max_delay 680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
    set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
  }
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
  if {[llength [info procs hook_setup]] > 0} {
    hook_setup
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Slack is rounded down, so that a miss of a few femtoseconds stays
# negative, and a timer with no path gives a huge one.
proc flat_ps {seconds} {
  if {abs($seconds) > 1e-3} {
    return unknown
  }
  return [format %.1f [expr {floor($seconds * 1e13) / 10.0}]]
}

set scene [sta::find_scene $corner]
flat_set setup_wns_ps [flat_ps [sta::worst_slack_scene $scene max]]
flat_set hold_wns_ps [flat_ps [sta::worst_slack_scene $scene min]]

# Worst paths of each group beside the figures
set path_file [file rootname $out_path].paths.rpt
report_checks -path_delay max -group_path_count 2 > $path_file
report_checks -path_delay min -group_path_count 2 >> $path_file

# ----------------------------------------------------------------------------
# AXI4-Lite ports
# ----------------------------------------------------------------------------

# Worst slack through the AXI4-Lite ports and irq, which both modes time
# against axi_clk_out, and that clock's arrival at its port. A port that no
# path passes has an infinite slack and is left out.
proc flat_port_slack {ports delay} {
  set worst {}
  foreach port $ports {
    set slack [get_property $port [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $slack]} {
      return unknown
    }
    if {abs($slack) > 1e6} {
      continue
    }
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    return unknown
  }
  return [format %.1f [expr {floor($worst * 10.0) / 10.0}]]
}

set axil_ports [get_ports {s_axil_* irq}]
flat_set axil_setup_ps [flat_port_slack $axil_ports max]
flat_set axil_hold_ps [flat_port_slack $axil_ports min]

set forward_port [get_ports axi_clk_out]
set forward_late [get_property $forward_port arrival_max_rise]
set forward_early [get_property $forward_port arrival_min_rise]
if {[string is double -strict $forward_late] && [string is double -strict $forward_early]} {
  flat_set axil_reference_ps [format %.1f [expr {($forward_late + $forward_early) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Regional clock gate enables
# ----------------------------------------------------------------------------

# The nine regional gates are the decision pipeline's and the lanes'. Their
# enables are ordinary setup and hold endpoints against the gate's clock.
proc flat_pin_slack {pins delay} {
  set worst {}
  foreach pin $pins {
    set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $slack]} {
      return unknown
    }
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {} || abs($worst) > 1e6} {
    return unknown
  }
  return [format %.1f [expr {floor($worst * 10.0) / 10.0}]]
}

if {$mode eq "func"} {
  set enables [get_pins {u_clock_root.u_decision_gate.u_icg/ENA u_clock_root.u_lane_gate*.u_icg/ENA}]
  if {[llength $enables] != 9} {
    puts "flat: [llength $enables] regional gate enables found, 9 expected"
  } else {
    flat_set gate_enable_setup_ps [flat_pin_slack $enables max]
    flat_set gate_enable_hold_ps [flat_pin_slack $enables min]
  }
}

# ----------------------------------------------------------------------------
# Clock insertion at the flops
# ----------------------------------------------------------------------------

# Insertion is taken midway between early and late arrival at the clock
# pin, as the flow's clock report takes it. Memories and clock gates are no
# flops of the tree.
proc flat_insertion {clock {skip {}}} {
  set found [dict create]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[dict exists $skip [get_full_name $pin]]} {
      continue
    }
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || [string match fake* $cell]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      continue
    }
    dict set found [get_full_name $pin] [expr {($late + $early) / 2.0}]
  }
  return $found
}

proc flat_spread {times} {
  if {[llength $times] == 0} {
    return unknown
  }
  return [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

proc flat_limits {group times} {
  flat_set ${group}_flops [llength $times]
  if {[llength $times] == 0} {
    return
  }
  flat_set ${group}_latency_min_ps [format %.1f [tcl::mathfunc::min {*}$times]]
  flat_set ${group}_latency_max_ps [format %.1f [tcl::mathfunc::max {*}$times]]
}

# In shift every flop is on scan_clk; in functional mode the axi_clk flops
# are held apart, since their insertion runs through the divider.
set main_clock [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]
set main_group [expr {$mode eq "func" ? "core" : "scan"}]

# Flops of other clocks are left out of the core clock's in functional
# mode. core_clk passes the divider's gate beside axi_clk, and case analysis
# does not close the ingest clock mux in the flat view, so core_clk reaches
# the ingest FIFO beside lane_clk. The arrival there would be the other
# clock's.
set other_flops [dict create]
if {$mode eq "func"} {
  set axi_insertion [flat_insertion axi_clk]
  flat_limits axi [dict values $axi_insertion]
  foreach pin [dict keys $axi_insertion] {
    dict set other_flops $pin 1
  }
  foreach pin [all_registers -rise_clock [get_clocks lane_clk*] -edge_triggered -clock_pins] {
    dict set other_flops [get_full_name $pin] 1
  }
}
set insertion [flat_insertion $main_clock $other_flops]
flat_limits $main_group [dict values $insertion]

# Block, lane and top spreads of the main clock
set by_lane [dict create]
set top_times {}
dict for {pin time} $insertion {
  if {[regexp {^u_lane([0-9])/} $pin -> lane]} {
    dict lappend by_lane $lane $time
  } else {
    lappend top_times $time
  }
}
flat_set block_skew_ps [flat_spread [dict values $insertion]]
flat_set top_skew_ps [flat_spread $top_times]
foreach lane $lanes {
  if {[dict exists $by_lane $lane]} {
    flat_set lane${lane}_skew_ps [flat_spread [dict get $by_lane $lane]]
  }
}

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

# A vectorless estimate of the standard cells' power. Full load opens every
# regional gate, with a toggle rate of 0.1 a cycle at every register output
# and input. Parked lanes close the nine regional gates, the free branches
# and the lane clocks keep running, and no register output or input toggles.
# Memories are left out.
proc flat_cell_power {} {
  set power [sta::design_power [sta::find_scene $::corner]]
  return [expr {([lindex $power 3] - [lindex $power 19] - [lindex $power 23]) * 1e3}]
}

if {$mode eq "func" && [llength $enables] == 9} {
  set_case_analysis 1 $enables
  set_power_activity -global -activity 0.1 -duty 0.5
  set full [flat_cell_power]
  flat_set power_full_mw [format %.2f $full]

  unset_case_analysis $enables
  set_case_analysis 0 $enables
  set_power_activity -global -activity 0 -duty 0
  set parked [flat_cell_power]
  flat_set power_parked_mw [format %.2f $parked]
  if {$full > 0} {
    flat_set idle_share_pct [format %.2f [expr {ceil(1e4 * $parked / $full) / 100.0}]]
  }
}

puts [read [open $out_path]]
