# ----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed layout
# ----------------------------------------------------------------------------

# The top's clock trunk legs are long M6 wires. On them the layout tool's
# own extractor gave up to 40% less wire delay than OpenROAD's extractor,
# which sign-off uses: run 10's lane pins arrived 24 ps later in sign-off,
# and one lane output path read -4.4 ps there against +18.1 ps in the
# layout. The top is therefore written as DEF and extracted by OpenROAD.
set extract_by_def_levels {skt_top}
set extract_script [file normalize [file join [file dirname [info script]] .. scripts extract_spef.tcl]]

# DEF of the current layout to a SPEF file, by OpenROAD
proc flow_extract_def {spef} {
  set platform $::env(FLOW_PLATFORM)
  set level $::env(FLOW_LEVEL)
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach tag {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach cell {fakeregfile_64x64 fakeregfile_128x64 fakeram7_128x64
                fakeram7_2048x39 fakeram_256x128 fakeram_256x64} {
    lappend lefs $platform/lef/$cell.lef
  }
  if {$level eq "skt_top"} {
    lappend lefs $::env(FLOW_LANE)/skt_lane.lef
  }
  set def [file rootname $spef].def
  write_def $def
  set ::env(EXTRACT_PLATFORM) $platform
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
  exec openroad -no_init -no_splash -exit -threads $threads $::extract_script \
    >& [file rootname $spef].log
  file delete $def
}

# Parasitics of the current layout for the timer
proc flow_extract {} {
  set platform $::env(FLOW_PLATFORM)
  if {$::env(FLOW_LEVEL) ni $::extract_by_def_levels} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    return
  }
  set spef $::env(FLOW_BUILD)/extract.spef
  flow_extract_def $spef
  read_spef $spef
}
