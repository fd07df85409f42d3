# ----------------------------------------------------------------------------
# pdn.tcl : top power grid to M7, lanes joined from M7
# ----------------------------------------------------------------------------

# Global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid of the strips and the spine
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps in the free bands
# Each lane draws about 116 mA, and the solver sinks it at the lane's
# centre, from where its M6 pins carry it sideways to the nearest M7 straps.
# With one pair in the middle of each free band, a lane centred in a
# reserved band was fed from 13 and 17 um away (22 mV). A strap of each net
# at both edges and in the middle of every free band leaves no point of a
# lane more than about 6 um from a strap of either net on each side.
foreach {net centre} [top_strap_centres] {
  add_pdn_stripe -grid top -layer M7 -nets $net -width $strap_width \
    -pitch $reserved_period -offset [expr {$centre - $core_margin}]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The deck wants 45 nm between V6 cuts, wider than pdngen's default array,
# and a pitch of 78 nm leaves 46. Each crossing then has 21 cuts.
set v6_cut_pitch {0.078 0.08}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Lanes, supply pins on M6 reached from the M7 straps
define_pdn_grid -name lanes -macro -cells skt_lane -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Spine memories
# As in the lanes, M5 pairs every memory_strap_pitch cross the M4 bars of
# each memory, stopping memory_pin_clearance short of its pin edge.
set strap_extent [expr {0.12 + 0.072 + 0.12}]
set memory_kinds {}
foreach inst [flow_macros] {
  set kind [list [[$inst getMaster] getName] [$inst getOrient]]
  if {[lindex $kind 0] eq "skt_lane" || [lsearch -exact $memory_kinds $kind] >= 0} {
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
