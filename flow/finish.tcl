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
  # Timing view of one corner
  # --------------------------------------------------------------------------

  # The view is written from the constraints without their driving cells,
  # which would otherwise be counted into every arc.
  set flow_corners [list $flow_view]
  set flow_input final
  set flow_clocks_propagated 1
  set flow_sdc $::env(FLOW_BUILD)/${::env(FLOW_LEVEL)}_views.sdc
  set source [open $::env(FLOW_SDC)]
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

  flow_extract
  if {$flow_level in $extract_by_def_levels} {
    file copy -force $flow_build/extract.spef $flow_build/${flow_level}_$flow_view.spef
  } else {
    write_spef $flow_build/${flow_level}_$flow_view.spef
  }
  write_timing_model -library_name ${flow_level}_$flow_view $flow_build/${flow_level}_$flow_view.lib
}
