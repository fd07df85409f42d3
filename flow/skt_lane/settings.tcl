# ----------------------------------------------------------------------------
# settings.tcl : floorplan and flow settings of the lane partition
# ----------------------------------------------------------------------------

# Floorplan
set utilization           0.62
set max_utilization       0.66
set frozen_die            {98.01 293.49}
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
set scan_chain_limit      5700
set scan_band_height      5.4
set scan_enable_fanout    24
set scan_tail_avoid       {*.stage1* u_fifo.*_gray* u_fifo.entry*}

# Placement
set place_density         0.70

# Clock tree and repair
set clock_max_skew        40
set clock_tree_roots      {core_clk_free core_clk_gated u_fifo.u_lane_clk_mux.u_mux/Y}
set clock_balanced_pins   {core_clk_free core_clk_gated}
set clock_balance_buffer  BUFx4_ASAP7_75t_SL
set clock_balance_step    8
set hold_margin           0

# Power
set ir_drop_share_pct     1.0
set strap_pitch           5.4
set strap_extent          [expr {0.12 + 0.072 + 0.12}]
set pin_clearance         2.0
set mesh_pitch            2.7
set memory_strap_pitch    2.16
set memory_pin_clearance  1.0
set memory_edge_margin    0.2
