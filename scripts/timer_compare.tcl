# ----------------------------------------------------------------------------
# timer_compare.tcl : worst paths under two parasitics sources
# ----------------------------------------------------------------------------

set flow_input        final
set flow_corners      {slow}
set flow_clocks_propagated 1
source [file join [file dirname [info script]] .. flow setup.tcl]

proc compare_worst {label count} {
  set rows {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    lappend rows [list $end [format %.1f [get_property $path slack]]]
  }
  return $rows
}

# Layout extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set layout_rows [compare_worst layout 10]

# Sign-off extraction
read_spef $::env(COMPARE_SPEF)
set signoff_slack [dict create]
foreach row $layout_rows {
  lassign $row end slack
  set point [get_pins -quiet $end]
  if {[llength $point] == 0} {
    set point [get_ports $end]
  }
  set path [lindex [find_timing_paths -path_delay max -to $point] 0]
  dict set signoff_slack $end [format %.1f [get_property $path slack]]
}
set signoff_rows [compare_worst signoff 10]

set out [open $::env(COMPARE_OUT) w]
puts $out [format "%-60s %10s %10s" endpoint layout signoff]
foreach row $layout_rows {
  lassign $row end slack
  puts $out [format "%-60s %10s %10s" $end $slack [dict get $signoff_slack $end]]
}
puts $out ""
puts $out "worst under the sign-off parasitics"
foreach row $signoff_rows {
  puts $out [format "%-60s %10s" {*}$row]
}
close $out
