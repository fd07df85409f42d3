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
  report_worst_slack -max -digits 1 >> $base.summary.rpt
  report_worst_slack -min -digits 1 >> $base.summary.rpt
  report_tns -digits 1 >> $base.summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $base.summary.rpt
  puts [read [open $base.summary.rpt]]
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
