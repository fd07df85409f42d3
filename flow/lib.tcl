# ----------------------------------------------------------------------------
# lib.tcl : shared procedures of the layout flow
# ----------------------------------------------------------------------------

proc flow_hook {name} {
  if {[llength [info procs ::hook_$name]] > 0} {
    ::hook_$name
  }
}

proc flow_block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc flow_dbu {microns} {
  return [expr {round($microns * [[flow_block] getDbUnitsPerMicron])}]
}

proc flow_microns {dbu} {
  return [expr {double($dbu) / [[flow_block] getDbUnitsPerMicron]}]
}

proc flow_snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc flow_macros {} {
  set macros {}
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Best offset of the lane's M5 strap pairs over the memories as placed: free
# M5 between each pin edge and the nearest pair outside the memory, and
# inside it. Returns the offset of the first strap's centre and the worst
# margin beyond the clearances.
proc flow_strap_offset {strap_pitch strap_extent pin_clearance} {
  set core_left [flow_microns [[[flow_block] getCoreArea] xMin]]
  set edges {}
  foreach inst [flow_macros] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      lappend edges west [flow_microns [$box xMax]]
    } else {
      lappend edges east [flow_microns [$box xMin]]
    }
  }
  set best_offset 0.300
  set best_margin -1e9
  for {set step 0} {$step < 450} {incr step} {
    set offset [expr {$step * 0.012}]
    set margin 1e9
    foreach {side edge} $edges {
      if {$side eq "west"} {
        set outward [expr {fmod($core_left + $offset - 0.06 - $edge + 100 * $strap_pitch, $strap_pitch)}]
      } else {
        set outward [expr {fmod($edge - ($core_left + $offset - 0.06 + $strap_extent) + 100 * $strap_pitch, $strap_pitch)}]
      }
      set inward [expr {$strap_pitch - $strap_extent - $outward}]
      set margin [tcl::mathfunc::min $margin [expr {$outward - $pin_clearance}] [expr {$inward - 0.3}]]
    }
    if {$margin > $best_margin} {
      set best_margin $margin
      set best_offset $offset
    }
  }
  return [list $best_offset $best_margin]
}

proc flow_macros_matching {pattern} {
  set found {}
  foreach inst [flow_macros] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command flow_compare_names $found]
}

proc flow_compare_names {first second} {
  return [string compare [$first getName] [$second getName]]
}

# The constraints hold scan_en at 0 for sign-off's functional mode. The
# layout frees it, so that the shift paths into SI get hold repair. The
# enable's own paths are left out, since it is static in both modes. The
# paths into SI keep their setup check at the core clock: the cells' SI
# arcs have no condition on SE, so sign-off's functional mode times them,
# and a hop between flops far apart needs buffering for it (run 6's top
# missed by -173.2 ps on such hops, which the layout had left out).
proc flow_read_sdc {path} {
  read_sdc $path
  set enable [get_ports -quiet scan_en]
  if {[llength $enable] > 0} {
    unset_case_analysis $enable
    set_false_path -from $enable
    set_false_path -setup -to [get_ports -quiet scan_out*]
    # The same holds for the chains through a partition's scan pins.
    set partition_scan [get_pins -quiet {u_lane*/scan_in* u_lane*/scan_out*}]
    if {[llength $partition_scan] > 0} {
      set_false_path -setup -through $partition_scan
    }
  }
}

# The trunk's nets keep to the upper layers that a level's settings name.
proc flow_trunk_routing {} {
  if {![info exists ::trunk_layers]} {
    return
  }
  set nets {}
  foreach net [[flow_block] getNets] {
    if {[string match clock_trunk* [$net getName]] || [string match clock_tap_lane* [$net getName]]} {
      lappend nets [$net getName]
    }
  }
  if {[llength $nets] > 0} {
    set_net_routing -layers $::trunk_layers [get_nets $nets]
  }
}

proc flow_save {stage {with_def 0}} {
  write_db $::flow_build/$stage.odb
  if {$with_def} {
    write_def $::flow_build/$stage.def
  }
}

proc flow_report {stage} {
  set base $::flow_build/reports/$stage
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -corner slow > $base.setup.rpt
  report_checks -path_delay min -group_path_count 5 -corner fast > $base.hold.rpt
  report_design_area > $base.summary.rpt
  set cells 0
  set fill 0
  foreach inst [[flow_block] getInsts] {
    if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {TAPCELL*} [[$inst getMaster] getName]]} {
      incr fill
    } else {
      incr cells
    }
  }
  set summary [open $base.summary.rpt a]
  puts $summary "cells $cells, taps and fillers $fill"
  puts $summary [flow_slack_text $::flow_corners]
  close $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $base.summary.rpt
  puts [read [open $base.summary.rpt]]

  # Shift mode, where the stage has added it
  if {[info exists ::flow_shift_scenes]} {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -corner slow_shift > $base.shift.setup.rpt
    report_checks -path_delay min -group_path_count 5 -corner fast_shift > $base.shift.hold.rpt
    set summary [open $base.shift.summary.rpt w]
    puts $summary "shift mode"
    puts $summary [flow_slack_text $::flow_shift_scenes]
    close $summary
    puts [read [open $base.shift.summary.rpt]]
  }
}

# Worst slack and total negative slack over some scenes, in ps, as
# report_worst_slack and report_tns give them over all scenes.
proc flow_slacks {scenes} {
  set found [dict create]
  foreach side {max min} {
    set worst {}
    set total {}
    foreach name $scenes {
      set scene [sta::find_scene $name]
      lappend worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      lappend total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    dict set found wns_$side [tcl::mathfunc::min {*}$worst]
    dict set found tns_$side [tcl::mathfunc::min {*}$total]
  }
  return $found
}

proc flow_slack_text {scenes} {
  set found [flow_slacks $scenes]
  return [format "worst slack max %.1f\nworst slack min %.1f\ntns max %.1f\ntns min %.1f" \
    [dict get $found wns_max] [dict get $found wns_min] [dict get $found tns_max] [dict get $found tns_min]]
}

# The shift constraints beside the functional ones, in a mode of their own
# with a scene for each corner (slow_shift, fast_shift). The functional mode
# stays the mode of commands. The new scenes have no parasitics until the
# stage's extraction or estimate runs again.
proc flow_add_shift_mode {{reader flow_read_sdc}} {
  set_mode shift
  set ::flow_shift_scenes {}
  foreach corner $::flow_corners {
    define_scene ${corner}_shift -mode shift -liberty [dict get $::flow_liberty $corner]
    lappend ::flow_shift_scenes ${corner}_shift
  }
  $reader $::env(FLOW_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set_mode func
}

# Whether functional setup or hold, after a repair in shift, has fallen
# below both its figure before that repair and its margin.
proc flow_functional_lost {before} {
  set after [flow_slacks $::flow_corners]
  puts "functional after the shift repair:\n[flow_slack_text $::flow_corners]"
  foreach {side margin} [list max $::setup_margin min $::hold_margin] {
    if {[dict get $after wns_$side] < min([dict get $before wns_$side], $margin)} {
      return 1
    }
  }
  return 0
}

# Clock arrival at the registers of each clock pin, midway between early
# and late, against the pin's own edge: {clock pin corner} to a list of ps.
proc flow_port_latencies {} {
  set latencies [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [::clock_arrival::sinks $name]
    foreach source [get_property $clock sources] {
      set port [get_full_name $source]
      set reached {}
      foreach pin [get_fanout -from [get_ports $port] -endpoints_only] {
        dict set reached [get_full_name $pin] 1
      }
      dict for {corner pins} $sinks {
        set times {}
        dict for {pin time} $pins {
          if {[dict exists $reached [get_full_name $pin]]} {
            lappend times $time
          }
        }
        if {[llength $times] > 0} {
          dict set latencies [list $name $port $corner] $times
        }
      }
    }
  }
  return $latencies
}

proc flow_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc flow_clock_report {stage} {
  set path $::flow_build/reports/$stage.clock.rpt
  set out [open $path w]
  dict for {key times} [flow_port_latencies] {
    lassign $key name port corner
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    puts $out [format "%-10s %-16s %-5s %6d registers  latency %6.1f to %6.1f ps, mean %6.1f, spread %5.1f" \
      $name $port $corner [llength $times] $least $most [flow_mean $times] [expr {$most - $least}]]
  }
  if {[info exists ::clock_forward_port]} {
    puts $out [flow_forward_report]
  }
  close $out
  report_clock_latency -digits 1 >> $path
  report_clock_skew -digits 1 >> $path
  puts [read [open $path]]
}

# Arrival of a forwarded clock at its port against the flops of its
# interface, late and early.
proc flow_forward_report {} {
  set flops {}
  foreach cell [concat \
      [get_fanout -from [get_ports -filter "direction == input" $::clock_forward_ports] -endpoints_only -only_cells] \
      [get_fanin -to [get_ports -filter "direction == output" $::clock_forward_ports] -startpoints_only -only_cells]] {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] == 1 && [lsearch -exact $flops [get_full_name $clock_pin]] < 0} {
      lappend flops [get_full_name $clock_pin]
    }
  }
  set port [get_ports $::clock_forward_port]
  set lines {}
  foreach {kind property} {late arrival_max_rise early arrival_min_rise} {
    set times [lmap pin $flops {get_property [get_pins $pin] $property}]
    set mean [flow_mean $times]
    set edge [get_property $port $property]
    lappend lines [format "%-10s %-5s port %6.1f ps, %d port flops %6.1f to %6.1f, mean %6.1f, port minus mean %6.1f" \
      $::clock_forward_port $kind $edge [llength $times] [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] $mean [expr {$edge - $mean}]]
  }
  return [join $lines \n]
}

proc flow_settings_of {level names} {
  set reader [interp create]
  $reader eval [list source [file join $::flow_dir $level settings.tcl]]
  set values {}
  foreach name $names {
    lappend values [$reader eval [list set $name]]
  }
  interp delete $reader
  return $values
}
