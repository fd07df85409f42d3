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

# M7 pairs sit in the middle of the tracks left free between reserved bands.
set strap_width   0.544
set strap_spacing 4.0
set free_middle   [expr {$reserved_period * (1.0 + $reserved_share) / 2.0}]
set strap_offset  [expr {$free_middle - $strap_width - $strap_spacing / 2.0 - $core_margin}]
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $reserved_period -offset $strap_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The deck wants 45 nm between V6 cuts, wider than pdngen's default array.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Lanes, supply pins on M6 reached from the M7 straps
define_pdn_grid -name lanes -macro -cells skt_lane -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# Spine memories, M4 supply bars crossed by the M5 straps
define_pdn_grid -name memories -macro -cells {fakeram7_2048x39 fakeram_256x128 fakeram_256x64} \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
