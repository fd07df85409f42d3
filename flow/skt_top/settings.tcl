# ----------------------------------------------------------------------------
# settings.tcl : die and flow settings of the top level
# ----------------------------------------------------------------------------

# Die
set utilization           0.76
set die_aspect            3.0
set lane_count            8
set lane_channel          12.0
set south_strip           8.0
set north_strip           20.0
set north_bus_room        16.0
set side_margin           6.0
set spine_width           96.0
set core_margin           1.08
set macro_halo            2.0
set pin_room_depth        4.0
set pin_room_density      50
set tap_distance          25
set north_pin_span        200.0

# Layers
set signal_layers         M2-M7
set clock_layers          M4-M7
set top_routing_layer     M7
set pin_layer_vertical    M5
set pin_layer_horizontal  M4
set supply_pin_layer      M7
set reserved_layer        M7
set reserved_period       30.0
set reserved_share        0.3333

# Scan
set scan_first_chain      32
set scan_chains           4
set scan_chain_limit      3500
set scan_band_height      5.4
set scan_enable_fanout    24
set scan_core_extra       {u_clock_root.u_root_mux.u_mux}

# Clock trunk
set trunk_buffer          BUFx24_ASAP7_75t_SL
set trunk_spacing         140.0
set trunk_layers          M5-M6
set clock_wire_layers     {M6 M7}
set trunk_top_stages      8
set trunk_gate_stages     {u_clock_root.u_decision_gate.u_icg 3 u_clock_root.u_axi_gate.u_icg 7}

# Clock tree
set clock_forward_port    axi_clk_out
set clock_forward_ports   {s_axil_* irq}
set clock_forward_window  30

# Placement
set place_density         0.60

# Repair
# Run 6's whole sign-off read the top's worst path 12.8 ps slower than the
# layout's ECO stage did (-103.8 against -91.0 ps).
set setup_margin          15

# Power
set ir_drop_share_pct     2.0
set strap_edge_clearance  0.5
set memory_strap_pitch    2.16
set memory_pin_clearance  1.0
set memory_edge_margin    0.2
