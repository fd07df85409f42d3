# ----------------------------------------------------------------------------
# trunk_report.tcl : clock trunk arrivals and gate enables of the top
# ----------------------------------------------------------------------------

set platform  $::env(FLOW_PLATFORM)
set build     $::env(FLOW_BUILD)
set corner    $::env(TRUNK_CORNER)
set mode      $::env(TRUNK_MODE)
set code      [dict get {slow SS fast FF} $corner]
set out_path  $::env(TRUNK_OUT)
set lanes     {0 1 2 3 4 5 6 7}
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Report items
set items {}
foreach lane $lanes {
  lappend items lane${lane}_free_ps lane${lane}_gated_ps lane${lane}_gate_in_ps lane${lane}_gate_out_ps
}
foreach group {lane_pins lane_gate_in lane_gate_out free_gate_in free_gate_out} {
  lappend items ${group}_min_ps ${group}_max_ps ${group}_spread_ps
}
lappend items top_tap_ps decision_gate_in_ps decision_gate_out_ps axi_gate_in_ps axi_gate_out_ps axi_port_flops
foreach kind {late early} {
  lappend items axi_clk_out_${kind}_ps axi_port_flops_${kind}_mean_ps axi_clk_out_${kind}_offset_ps
}
if {$mode eq "func"} {
  foreach gate [concat [lmap lane $lanes {string cat lane$lane}] decision] {
    lappend items ${gate}_enable_setup_ps ${gate}_enable_hold_ps
  }
}
set values [dict create]
foreach item $items {
  dict set values $item unknown
}

# The whole file is written again after each figure, so that a crash
# leaves the figures not yet measured as unknown.
proc trunk_set {item value} {
  dict set ::values $item $value
  file mkdir [file dirname $::out_path]
  set out [open $::out_path.new w]
  foreach name $::items {
    puts $out [format "%-40s %s" $name/$::mode/$::code [dict get $::values $name]]
  }
  close $out
  file rename -force $::out_path.new $::out_path
  puts "trunk: $item/$::mode/$::code $value"
}

file delete -force $out_path
trunk_set lane0_free_ps unknown

# Libraries
set lib_dir $platform/lib/NLDM
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_$release.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
foreach cell {fakeram7_2048x39 fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$cell.lib
}
read_liberty $::env(FLOW_LANE)/skt_lane_$corner.lib

# Netlist, parasitics and constraints
read_verilog $build/final.v
link_design skt_top
read_spef $build/final.$corner.spef

set ::clock_tree_built 1
read_sdc $::env(TRUNK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
  if {[llength [info procs hook_setup]] > 0} {
    hook_setup
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The trunk carries core_clk in functional mode and scan_clk in shift, where
# test_mode holds every gate open. axi_clk and its forwarded copy are
# defined at the divider's gate in both modes. The layout tool's timer
# passes the rising edge through a gate whose test enable is held at 1 by
# case analysis. OpenSTA alone passes none, and every figure behind a gate
# would then be unknown, which the check refuses.
set root_clock [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]

# Rising arrival midway between early and late, in ps. It is unknown where
# no clock reaches the pin, or where the pin carries a clock other than the
# one expected, since the figure would then be that clock's.
proc trunk_arrival {object {clock {}}} {
  if {$clock eq {}} {
    set clock $::root_clock
  }
  set names [lsort -unique [lmap found [get_property $object clocks] {get_full_name $found}]]
  if {$names ne [list $clock]} {
    puts "trunk: [get_full_name $object] carries {$names}, not $clock"
    return unknown
  }
  set late [get_property $object arrival_max_rise]
  set early [get_property $object arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    return unknown
  }
  return [format %.1f [expr {($late + $early) / 2.0}]]
}

proc trunk_group {group times} {
  if {[llength $times] == 0 || "unknown" in $times} {
    return
  }
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  trunk_set ${group}_min_ps $least
  trunk_set ${group}_max_ps $most
  trunk_set ${group}_spread_ps [format %.1f [expr {$most - $least}]]
}

# Partition pins
set pin_times {}
foreach lane $lanes {
  foreach branch {free gated} {
    set time [trunk_arrival [get_pins u_lane$lane/core_clk_$branch]]
    trunk_set lane${lane}_${branch}_ps $time
    lappend pin_times $time
  }
}
trunk_group lane_pins $pin_times

# Regional and free gates
foreach {kind prefix} {lane u_clock_root.u_lane_gate free u_clock_root.u_free_gate} {
  set inputs {}
  set outputs {}
  foreach lane $lanes {
    lappend inputs [trunk_arrival [get_pins $prefix$lane.u_icg/CLK]]
    lappend outputs [trunk_arrival [get_pins $prefix$lane.u_icg/GCLK]]
    if {$kind eq "lane"} {
      trunk_set lane${lane}_gate_in_ps [lindex $inputs end]
      trunk_set lane${lane}_gate_out_ps [lindex $outputs end]
    }
  }
  trunk_group ${kind}_gate_in $inputs
  trunk_group ${kind}_gate_out $outputs
}
trunk_set decision_gate_in_ps [trunk_arrival [get_pins u_clock_root.u_decision_gate.u_icg/CLK]]
trunk_set decision_gate_out_ps [trunk_arrival [get_pins u_clock_root.u_decision_gate.u_icg/GCLK]]
trunk_set axi_gate_in_ps [trunk_arrival [get_pins u_clock_root.u_axi_gate.u_icg/CLK]]
trunk_set axi_gate_out_ps [trunk_arrival [get_pins u_clock_root.u_axi_gate.u_icg/GCLK] axi_clk]

# The top's own tap is the output of the last buffer of its chain, ahead
# of the tree that the tree builder hung on it.
set tap_driver [get_pins -of_objects [get_nets clock_tap_top] -filter "direction == output"]
if {[llength $tap_driver] == 1} {
  trunk_set top_tap_ps [trunk_arrival $tap_driver]
}

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------

# The register file's port flops are those that the AXI4-Lite inputs reach
# and those that drive its outputs and irq.
set port_flops [dict create]
foreach cell [concat \
    [get_fanout -from [get_ports -filter "direction == input" {s_axil_*}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output" {s_axil_* irq}] -startpoints_only -only_cells]] {
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {[llength $clock_pin] == 1} {
    dict set port_flops [get_full_name $clock_pin] 1
  }
}
trunk_set axi_port_flops [dict size $port_flops]

set port [get_ports axi_clk_out]
foreach {kind property} {late arrival_max_rise early arrival_min_rise} {
  set times {}
  foreach pin [dict keys $port_flops] {
    if {[trunk_arrival [get_pins $pin] axi_clk] eq "unknown"} {
      set times {}
      break
    }
    lappend times [get_property [get_pins $pin] $property]
  }
  set edge [get_property $port $property]
  if {[llength $times] == 0 || [trunk_arrival $port axi_clk_out] eq "unknown"} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  trunk_set axi_clk_out_${kind}_ps [format %.1f $edge]
  trunk_set axi_port_flops_${kind}_mean_ps [format %.1f $mean]
  trunk_set axi_clk_out_${kind}_offset_ps [format %.1f [expr {$edge - $mean}]]
}

# ----------------------------------------------------------------------------
# Regional gate enables
# ----------------------------------------------------------------------------

# Each enable is checked against the rising edge at its own gate's CLK by
# the gate's setup and hold arcs. The free gates' enables are tied high and
# carry no check. Slack is rounded down, so that a miss of a few
# femtoseconds stays negative.
proc trunk_slack {pin delay} {
  set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return unknown
  }
  return [format %.1f [expr {floor($slack * 10.0) / 10.0}]]
}

if {$mode eq "func"} {
  set path_file [file rootname $out_path].enables.rpt
  file delete -force $path_file
  foreach lane $lanes {
    dict set regional lane$lane u_clock_root.u_lane_gate$lane
  }
  dict set regional decision u_clock_root.u_decision_gate
  dict for {gate instance} $regional {
    set enable [get_pins $instance.u_icg/ENA]
    trunk_set ${gate}_enable_setup_ps [trunk_slack $enable max]
    trunk_set ${gate}_enable_hold_ps [trunk_slack $enable min]
    report_checks -to $enable -path_delay max >> $path_file
    report_checks -to $enable -path_delay min >> $path_file
  }
}

puts [read [open $out_path]]
