# ----------------------------------------------------------------------------
# settings.tcl : floorplan and flow settings of the lane partition
# ----------------------------------------------------------------------------

# Floorplan
set utilization           0.62
set core_margin           1.08
set macro_halo            2.0
set macro_gap             4.0
set pin_room_depth        4.0
set pin_room_density      50
set tap_distance          25
set clock_pin_spacing     0.96
set clock_pin_keepout     3.0

# Layers
set signal_layers         M2-M6
set clock_layers          M4-M6
set top_routing_layer     M6
set pin_layer_vertical    M5
set pin_layer_horizontal  M4
set supply_pin_layer      M6

# Scan
set scan_chains           4
set scan_chain_limit      3500
set scan_band_height      5.4
set scan_enable_fanout    24

# Placement
set place_density         0.70

# Power
set ir_drop_share_pct     1.0
