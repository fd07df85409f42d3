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
# 2 um of free M5 in front of it. Over the memories the pairs give way to
# the memory grids below.
lassign [flow_strap_offset $strap_pitch $strap_extent $pin_clearance] best_offset best_margin
puts [format "pdn: M5 straps at offset %.3f um, %.2f um beyond the pin clearance" $best_offset $best_margin]

# Standard cell grid
# The M6 pairs are the lane's supply pins. At the top each one carries its
# share of the lane's current sideways to the nearest M7 strap, so their
# pitch is half the M5 pitch.
define_pdn_grid -name lane -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset $best_offset
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch $mesh_pitch -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Memories
# Each memory draws about 8.7 mA through its M4 bars, and the solver sinks
# it at the memory's centre. With the stock pitch one or two M5 pairs fed
# each memory (9 mV). Pairs every memory_strap_pitch from the far edge to
# memory_pin_clearance short of the pin edge cross every bar four to eight
# times, for about 2.7 mV.
set memory_kinds {}
foreach inst [flow_macros] {
  set kind [list [[$inst getMaster] getName] [$inst getOrient]]
  if {[lsearch -exact $memory_kinds $kind] >= 0} {
    continue
  }
  lappend memory_kinds $kind
  lassign $kind master orient
  set width  [flow_microns [[$inst getMaster] getWidth]]
  set span   [expr {$width - $memory_edge_margin - $memory_pin_clearance - $strap_extent}]
  set pairs  [expr {int($span / $memory_strap_pitch + 1e-6) + 1}]
  set used   [expr {($pairs - 1) * $memory_strap_pitch}]
  if {$orient eq "MY"} {
    set first [expr {$memory_edge_margin + 0.06}]
  } else {
    set first [expr {$width - $memory_edge_margin - $strap_extent - $used + 0.06}]
  }
  set grid ${master}_$orient
  define_pdn_grid -name $grid -macro -cells $master -orient $orient -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 \
    -pitch $memory_strap_pitch -offset $first -number_of_straps $pairs
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen
