# ----------------------------------------------------------------------------
# place.tcl : placement, scan stitching and placed repair
# ----------------------------------------------------------------------------

set flow_input floorplan
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -virtual_cts -density $place_density
flow_hook global_place

# ----------------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------------

scan_stitch_chains

# ----------------------------------------------------------------------------
# Placement with the chains
# ----------------------------------------------------------------------------

global_placement -incremental -timing_driven -virtual_cts -density $place_density

# The half-empty strips at the memory pins have done their work in global
# placement. They go before legalization, which would count the taps and
# endcaps under them as misplaced.
foreach blockage [[flow_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Both direction flags buffer every port, those with delays included, and
# inputs under case analysis, which buffer_ports passes over, get theirs by
# hand. Clock pins drive their tree's root buffer.
buffer_ports -inputs -outputs
set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_pins [get_full_name $source]
  }
}
foreach term [[flow_block] getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || $net eq "NULL"
      || [lsearch -exact $clock_pins [$term getName]] >= 0} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name input_buffer
}

# Repair took a port buffer out again where hold buffers followed it, so
# the nets between the ports and their buffers are left as they are.
foreach term [[flow_block] getBTerms] {
  set net [$term getNet]
  if {[$term getSigType] eq "SIGNAL" && $net ne "NULL" && [lsearch -exact $clock_pins [$term getName]] < 0} {
    set_dont_touch [$net getName]
  }
}

estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

flow_hook place
flow_report place
flow_save place 1
