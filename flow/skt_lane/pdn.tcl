# ----------------------------------------------------------------------------
# pdn.tcl : lane power grid, supply pins on M6
# ----------------------------------------------------------------------------

# Global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 strap offset
# A strap pair just in front of a memory's pin edge takes the M4 tracks
# that its pins are reached on, and the router left hundreds of spacing
# faults there. The offset is chosen so that every pin edge has at least
# 2 um of free M5 in front of it and the pair over the memory stays clear
# of the pins.
lassign [flow_strap_offset $strap_pitch $strap_extent $pin_clearance] best_offset best_margin
puts [format "pdn: M5 straps at offset %.3f um, %.2f um beyond the pin clearance" $best_offset $best_margin]

# Standard cell grid
define_pdn_grid -name lane -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset $best_offset
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Memories, M4 supply bars crossed by the M5 straps
set memory_masters [lsort -unique [lmap inst [flow_macros] {[$inst getMaster] getName}]]
define_pdn_grid -name memories -macro -cells $memory_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
