# ----------------------------------------------------------------------------
# finish.tcl : fill, final database and hand-off views
# ----------------------------------------------------------------------------

set flow_view [expr {[info exists ::env(FLOW_VIEW)] ? $::env(FLOW_VIEW) : ""}]

if {$flow_view eq ""} {

  # --------------------------------------------------------------------------
  # Final database
  # --------------------------------------------------------------------------

  set flow_input eco
  set flow_clocks_propagated 1
  source [file join [file dirname [info script]] setup.tcl]
  source [file join [file dirname [info script]] extract.tcl]

  # Fillers alone: a decap cell placed after routing can break spacing to
  # the wires beside it.
  filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
  global_connect
  check_placement

  flow_save final 1
  write_verilog $flow_build/final.v
  write_sdc $flow_build/final.sdc

  flow_extract
  flow_clock_report final
  flow_report final

} elseif {$flow_view eq "lef"} {

  # --------------------------------------------------------------------------
  # Abstract
  # --------------------------------------------------------------------------

  set flow_corners {slow}
  set flow_input final
  source [file join [file dirname [info script]] setup.tcl]
  # The partition's abstract blocks every layer it uses, which the top's
  # router needs. The top's abstract keeps its shapes, so that the chip's
  # router finds the reserved M7 bands free.
  if {$flow_level eq "skt_top"} {
    write_abstract_lef $flow_build/$flow_level.lef
  } else {
    write_abstract_lef -bloat_occupied_layers $flow_build/$flow_level.lef
  }

} else {

  # --------------------------------------------------------------------------
  # Timing view of one mode and corner
  # --------------------------------------------------------------------------

  # A view is named by its corner in functional mode and by shift_ and its
  # corner in scan shift.
  if {![regexp {^(shift_)?(slow|fast|typical)$} $flow_view -> shift_prefix corner]} {
    error "finish: no view named $flow_view"
  }
  set flow_corners [list $corner]
  set flow_input final
  set flow_clocks_propagated 1
  if {$shift_prefix eq ""} {
    set mode_sdc $::env(FLOW_SDC)
    set reference_clock core_clk
  } else {
    set mode_sdc $::env(FLOW_SHIFT_SDC)
    set reference_clock scan_clk

    # A shift view is written under the shift constraints as they stand,
    # with scan_en held at 1, and the top reads the lanes' shift views.
    set flow_sdc_as_written 1
    set flow_lane_mode shift
  }

  # The view is written from the constraints without their driving cells,
  # which would otherwise be counted into every arc.
  set flow_sdc $::env(FLOW_BUILD)/${::env(FLOW_LEVEL)}_${shift_prefix}views.sdc
  set source [open $mode_sdc]
  set target [open $flow_sdc w]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
      puts $target $line
    }
  }
  close $source
  close $target
  source [file join [file dirname [info script]] setup.tcl]
  source [file join [file dirname [info script]] extract.tcl]

  # A shift view is timed on the parasitics of its corner's functional view,
  # which is written first.
  set view_name ${flow_level}_$flow_view
  if {$shift_prefix ne ""} {
    read_spef $flow_build/${flow_level}_$corner.spef
  } elseif {$flow_level in $extract_by_def_levels} {
    flow_extract
    file copy -force $flow_build/extract.spef $flow_build/$view_name.spef
  } else {
    flow_extract
    write_spef $flow_build/$view_name.spef
  }
  write_timing_model -library_name $view_name $flow_build/$view_name.lib

  # Reference arrival
  # The view's arcs hold each path's own insertion, but not the mean
  # arrival at the registers that the port budgets count from. The chip's
  # constraints read it from this file beside the view.
  set reference_path $flow_build/${view_name}_reference.tcl
  set reference [open $reference_path w]
  puts $reference "# [string repeat - 76]"
  puts $reference "# [file tail $reference_path] : mean clock arrival at the registers"
  puts $reference "# [string repeat - 76]"
  puts $reference "# Written with the timing view $view_name by flow/finish.tcl, in ps."
  puts $reference [format "set skt_reference_ps(%s) %.1f" $reference_clock [mean_clock_arrival $reference_clock]]
  close $reference
}
