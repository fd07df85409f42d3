# ----------------------------------------------------------------------------
# gate.tcl : problem counts and slack of the last layout
# ----------------------------------------------------------------------------

set gate_build $::env(FLOW_BUILD)
set gate_path  $gate_build/reports/gate.txt
set gate_items {stage unconstrained_endpoints unmatched_constraints illegal_macros
                unconnected_supply unrouted_nets wiring_faults router_violations drc_violations
                slew_violations capacitance_violations
                setup_wns_ps setup_tns_ps hold_wns_ps}
foreach corner {slow fast} {
  foreach kind {setup output_setup hold output_hold} {
    lappend gate_items ${kind}_wns_${corner}_ps
  }
}
lappend gate_items shift_setup_wns_ps shift_setup_tns_ps shift_hold_wns_ps
foreach corner {slow fast} {
  foreach kind {setup output_setup hold output_hold} {
    lappend gate_items shift_${kind}_wns_${corner}_ps
  }
}
set gate_values [dict create]
foreach item $gate_items {
  dict set gate_values $item unknown
}

# The whole file is written again after each item, so that a crash leaves
# the items not yet measured as unknown.
proc gate_set {item value} {
  dict set ::gate_values $item $value
  file mkdir [file dirname $::gate_path]
  set out [open $::gate_path.new w]
  foreach name $::gate_items {
    puts $out [format "%-30s %s" $name [dict get $::gate_values $name]]
  }
  close $out
  file rename -force $::gate_path.new $::gate_path
  puts "gate: $item $value"
}

file delete -force $gate_path
gate_set stage unknown

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

# The newest routed database, else the newest placed one.
proc gate_newest {stages} {
  set found {}
  set time -1
  foreach stage $stages {
    set path $::gate_build/$stage.odb
    if {[file exists $path] && [file mtime $path] > $time} {
      set found $stage
      set time [file mtime $path]
    }
  }
  return $found
}

set gate_routed 1
set flow_input [gate_newest {final eco route}]
if {$flow_input eq ""} {
  set gate_routed 0
  set flow_input [gate_newest {cts place}]
}
if {$flow_input eq ""} {
  puts "gate: no routed or placed database in $gate_build"
  exit 1
}
if {$flow_input ne "place"} {
  set flow_clocks_propagated 1
}

# The shift mode is added at the end, for its own timing.
set flow_shift_mode 1

# Messages of the constraints are kept, to count the patterns that match
# nothing.
utl::teeStringBegin
source [file join [file dirname [info script]] setup.tcl]
set setup_messages [utl::teeStringEnd]
gate_set stage $flow_input

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set unmatched 0
foreach line [split $setup_messages \n] {
  if {[regexp {^\[WARNING STA-[0-9]+\] .*( not found\.|names nothing)} $line]} {
    puts "gate: unmatched: $line"
    incr unmatched
  }
}
gate_set unmatched_constraints $unmatched

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die [[flow_block] getDieArea]
set macros [flow_macros]
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    dict set illegal [$macro getName] "not placed"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    dict set illegal [$macro getName] "outside the die"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set one [$first getBBox]
    set two [$second getBBox]
    if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax]
        && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      dict set illegal [$first getName] "overlaps [$second getName]"
      dict set illegal [$second getName] "overlaps [$first getName]"
    }
  }
}

# check_placement stops with an error on any fault; those that name a macro
# count here.
set placement_report $gate_build/reports/gate_placement.rpt
file delete -force $placement_report
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  puts "gate: check_placement: $message"
  if {![file exists $placement_report]} {
    dict set illegal check_placement "failed without a report"
  } else {
    set text [read [open $placement_report]]
    foreach macro $macros {
      if {[string first [$macro getName] $text] >= 0 && ![dict exists $illegal [$macro getName]]} {
        dict set illegal [$macro getName] "check_placement fault"
      }
    }
  }
}
dict for {name reason} $illegal {
  puts "gate: illegal macro $name: $reason"
}
if {[dict exists $illegal check_placement]} {
  gate_set illegal_macros unknown
} else {
  gate_set illegal_macros [dict size $illegal]
}

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

set unconnected 0
set supply_nets {}
foreach net [[flow_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
foreach net $supply_nets {
  set name [$net getName]
  if {[catch {check_power_grid -net $name -error_file $gate_build/reports/gate_grid_$name.rpt} message]} {
    puts "gate: supply net $name: $message"
    incr unconnected
  }
}
foreach inst [[flow_block] getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      if {$unconnected < 20} {
        puts "gate: unconnected supply pin [$inst getName]/[[$pin getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
if {[llength $supply_nets] == 0} {
  puts "gate: no supply net"
  gate_set unconnected_supply unknown
} else {
  gate_set unconnected_supply $unconnected
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

if {$gate_routed} {
  set unrouted 0
  foreach net [[flow_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set ends [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$ends >= 2 && [$net getWire] eq "NULL"} {
      if {$unrouted < 20} {
        puts "gate: unrouted net [$net getName]"
      }
      incr unrouted
    }
  }
  gate_set unrouted_nets $unrouted

  # Opens and dead ends by metal alone, and the rules on the wires as they
  # stand after fill.
  gate_set wiring_faults [check_wiring]
  set drc_path $gate_build/reports/gate_drc.rpt
  file delete -force $drc_path
  drt::check_drc -output_file $drc_path
  if {[file exists $drc_path]} {
    gate_set drc_violations [regexp -all -line {^\s*violation type:} [read [open $drc_path]]]
  }
}

# The router's report holds one entry for each violation left by its last
# pass; its log gives the count of that pass too. The report may hold a
# sample, so the larger of the two counts.
set drc_report $gate_build/reports/route_drc.rpt
set route_log  $gate_build/route.log
# The ECO stage's router pass, where it made one, is the last.
if {[file exists $gate_build/eco.log] && ![regexp -line {^eco: nothing changed} [read [open $gate_build/eco.log]]]} {
  set drc_report $gate_build/reports/eco_drc.rpt
  set route_log  $gate_build/eco.log
}
set drc_fresh [expr {[file exists $drc_report] && (![file exists $gate_build/cts.odb]
                   || [file mtime $drc_report] >= [file mtime $gate_build/cts.odb])}]
if {$gate_routed && $drc_fresh && [file exists $route_log]} {
  set entries [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
  set passes [regexp -all -inline -line {Number of violations = ([0-9]+)} [read [open $route_log]]]
  if {[llength $passes] == 0} {
    puts "gate: $route_log has no pass of the router"
    gate_set router_violations unknown
  } else {
    set last [lindex $passes end]
    puts "gate: router report $entries, last pass $last"
    gate_set router_violations [expr {max($entries, $last)}]
  }
} else {
  puts "gate: no router report of this layout"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

if {$gate_routed} {
  source [file join [file dirname [info script]] extract.tcl]
  flow_extract
} else {
  estimate_parasitics -placement
}

# Electrical limits
# Slew and capacitance are counted with the test ports free, since both
# modes hold them constant and the timer then gives their nets no slew.
if {$gate_routed} {
  set test_ports [get_ports {test_mode scan_en}]
  unset_case_analysis $test_ports
  gate_set slew_violations [sta::max_slew_violation_count]
  gate_set capacitance_violations [sta::max_capacitance_violation_count]
  report_check_types -max_slew -max_capacitance -violators -digits 1
  set_case_analysis 0 $test_ports
}

# Slack comes in seconds, and a timer with no path gives a huge one. It is
# rounded down, so that a miss of a few femtoseconds stays negative.
proc gate_ps {seconds} {
  if {abs($seconds) > 1e-3} {
    return unknown
  }
  return [format %.1f [expr {floor($seconds * 1e13) / 10.0}]]
}

# Paths to output ports are told apart from the rest, as sign-off names
# them. Sorted by slack, the first path of a search is its worst, and one
# path more than there are outputs in each group reaches the rest.
proc gate_slacks {scene side} {
  set outputs [all_outputs]
  set ports [dict create]
  foreach port $outputs {
    dict set ports [get_full_name $port] 1
  }
  set found [dict create]
  foreach path [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -to $outputs] {
    dict set found output [gate_ps [$path slack]]
    break
  }
  foreach path [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack \
                  -group_path_count [expr {[llength $outputs] + 1}] -endpoint_path_count 1] {
    if {![dict exists $ports [get_full_name [get_property $path endpoint]]]} {
      dict set found other [gate_ps [$path slack]]
      break
    }
  }
  return $found
}

# Slack of one mode, each corner's scene and the worst over them. Items of
# the shift mode take its name in front.
proc gate_timing {mode} {
  set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
  set worst [dict create max {} min {}]
  set total {}
  foreach corner $::flow_corners {
    set name [expr {$mode eq "func" ? $corner : "${corner}_$mode"}]
    set scene [sta::find_scene $name]
    foreach {kind side} {setup max hold min} {
      set slack [gate_ps [sta::worst_slack_scene $scene $side]]
      dict lappend worst $side $slack
      set found [gate_slacks $name $side]
      set parts [dict values $found]
      if {$slack eq "unknown" || [llength $parts] == 0 || "unknown" in $parts
          || abs([tcl::mathfunc::min {*}$parts] - $slack) > 0.15} {
        puts "gate: $mode $kind at $corner: worst $slack against the paths' [dict get $found]"
        continue
      }
      foreach {other part} {other {} output output_} {
        gate_set ${prefix}${part}${kind}_wns_${corner}_ps \
          [expr {[dict exists $found $other] ? [dict get $found $other] : "none"}]
      }
    }
    lappend total [gate_ps [sta::total_negative_slack_scene_cmd $scene max]]
  }
  foreach {kind side} {setup max hold min} {
    set values [dict get $worst $side]
    if {"unknown" ni $values && [llength $values] == [llength $::flow_corners]} {
      gate_set ${prefix}${kind}_wns_ps [tcl::mathfunc::min {*}$values]
    }
  }
  if {"unknown" ni $total && [llength $total] == [llength $::flow_corners]} {
    gate_set ${prefix}setup_tns_ps [tcl::mathfunc::min {*}$total]
  }
}

gate_timing func

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# The flow's false path from scan_en leaves every SE pin untimed, which the
# constraints themselves never do, so it is taken back before the count.
set enable [get_ports -quiet scan_en]
if {[llength $enable] > 0} {
  puts "gate: endpoints in the flow's own view"
  check_setup -unconstrained_endpoints
  unset_path_exceptions -from $enable
}
# A port that carries a generated clock, the forwarded clock, is no data
# endpoint and is not counted.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
tee -variable unconstrained_text {check_setup -verbose -unconstrained_endpoints}
if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $unconstrained_text -> count]} {
  set listed 0
  set clocks 0
  foreach line [split $unconstrained_text \n] {
    set name [string trim $line]
    if {[string match "  *" $line] && $name ne ""} {
      incr listed
      if {[lsearch -exact $clock_ports $name] >= 0} {
        incr clocks
        puts "gate: $name carries a clock and is not counted"
        continue
      }
      # An endpoint that a path delay bound reaches, such as a reset pin
      # of a lane's view behind the reset ports' bound, is timed by it.
      set point [get_pins -quiet $name]
      if {[llength $point] == 0} {
        set point [get_ports -quiet $name]
      }
      set bounded [lindex [find_timing_paths -path_delay max -to $point -unconstrained] 0]
      if {$bounded ne "" && [get_property $bounded slack] ne "INF" && [string is double -strict [get_property $bounded slack]]} {
        incr clocks
        puts "gate: $name is bounded by a path delay ([get_property $bounded slack] slack) and is not counted"
      }
    }
  }
  if {$listed != $count} {
    puts "gate: $count unconstrained endpoints counted, $listed listed"
    gate_set unconstrained_endpoints unknown
  } else {
    gate_set unconstrained_endpoints [expr {$count - $clocks}]
  }
} elseif {![regexp -nocase {unconstrained} $unconstrained_text]} {
  gate_set unconstrained_endpoints 0
}

# ----------------------------------------------------------------------------
# Timing in shift
# ----------------------------------------------------------------------------

# The shift constraints are read as written, as sign-off reads them, since
# the flow's own view leaves out setup to the scan outputs and through the
# partitions' scan pins, which shift times.
flow_add_shift_mode read_sdc
if {$gate_routed} {
  flow_extract
} else {
  estimate_parasitics -placement
}
gate_timing shift

puts [read [open $gate_path]]
