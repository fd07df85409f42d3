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

estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup
detailed_placement
improve_placement
check_placement

flow_hook place
flow_report place
flow_save place 1
