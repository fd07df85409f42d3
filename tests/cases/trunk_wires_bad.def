# Kept bad case of the trunk wire check: the tap of lanes 6 and 7 runs 1 um
# on M7, and the net of lane 7's free pin has no wire.
VERSION 5.8 ;
DESIGN skt_top ;
UNITS DISTANCE MICRONS 1000 ;
NETS 24 ;
    - root_net ( clock_trunk_0 A ) ( u_clock_root.u_root_mux.u_mux Y ) + USE CLOCK
      + ROUTED M5 ( 482000 330000 ) ( * 300000 ) ;
    - clock_trunk_root ( clock_trunk_0 Y ) ( clock_trunk_1 A ) ( clock_trunk_2 A ) + USE CLOCK
      + ROUTED M6 ( 478000 300000 ) ( 486000 * ) ;
    - clock_trunk_west ( clock_trunk_1 Y ) ( clock_trunk_3 A ) + USE CLOCK
      + ROUTED M6 ( 478000 300000 ) ( 250000 * ) ;
    - clock_trunk_east ( clock_trunk_2 Y ) ( clock_trunk_4 A ) + USE CLOCK
      + ROUTED M6 ( 486000 300000 ) ( 714000 * ) ;
    - clock_tap_lanes_0 ( clock_trunk_5 Y ) ( u_lane_gate0 CLK ) ( u_lane_free0 CLK ) + USE CLOCK
      + ROUTED M6 ( 60000 300000 ) ( 170000 * ) ;
    - clock_tap_lanes_2 ( clock_trunk_6 Y ) ( u_lane_gate2 CLK ) ( u_lane_free2 CLK ) + USE CLOCK
      + ROUTED M6 ( 280000 300000 ) ( 390000 * ) ;
    - clock_tap_lanes_4 ( clock_trunk_7 Y ) ( u_lane_gate4 CLK ) ( u_lane_free4 CLK ) + USE CLOCK
      + ROUTED M6 ( 574000 300000 ) ( 684000 * ) ;
    - clock_tap_lanes_6 ( clock_trunk_8 Y ) ( u_lane_gate6 CLK ) ( u_lane_free6 CLK ) + USE CLOCK
      + ROUTED M6 ( 794000 300000 ) ( 904000 * )
      NEW M7 ( 850000 300000 ) ( * 301000 ) ;
    - gated_0 ( u_lane_gate0 GCLK ) ( u_lane0 core_clk_gated ) + USE CLOCK
      + ROUTED M5 ( 60000 296000 ) ( * 293000 ) ;
    - free_0 ( u_lane_free0 GCLK ) ( u_lane0 core_clk_free ) + USE CLOCK
      + ROUTED M5 ( 63000 296000 ) ( * 293000 ) ;
    - gated_1 ( u_lane_gate1 GCLK ) ( u_lane1 core_clk_gated ) + USE CLOCK
      + ROUTED M5 ( 170000 296000 ) ( * 293000 ) ;
    - free_1 ( u_lane_free1 GCLK ) ( u_lane1 core_clk_free ) + USE CLOCK
      + ROUTED M5 ( 173000 296000 ) ( * 293000 ) ;
    - gated_2 ( u_lane_gate2 GCLK ) ( u_lane2 core_clk_gated ) + USE CLOCK
      + ROUTED M5 ( 280000 296000 ) ( * 293000 ) ;
    - free_2 ( u_lane_free2 GCLK ) ( u_lane2 core_clk_free ) + USE CLOCK
      + ROUTED M5 ( 283000 296000 ) ( * 293000 ) ;
    - gated_3 ( u_lane_gate3 GCLK ) ( u_lane3 core_clk_gated ) + USE CLOCK
      + ROUTED M5 ( 390000 296000 ) ( * 293000 ) ;
    - free_3 ( u_lane_free3 GCLK ) ( u_lane3 core_clk_free ) + USE CLOCK
      + ROUTED M5 ( 393000 296000 ) ( * 293000 ) ;
    - gated_4 ( u_lane_gate4 GCLK ) ( u_lane4 core_clk_gated ) + USE CLOCK
      + ROUTED M5 ( 500000 296000 ) ( * 293000 ) ;
    - free_4 ( u_lane_free4 GCLK ) ( u_lane4 core_clk_free ) + USE CLOCK
      + ROUTED M5 ( 503000 296000 ) ( * 293000 ) ;
    - gated_5 ( u_lane_gate5 GCLK ) ( u_lane5 core_clk_gated ) + USE CLOCK
      + ROUTED M5 ( 610000 296000 ) ( * 293000 ) ;
    - free_5 ( u_lane_free5 GCLK ) ( u_lane5 core_clk_free ) + USE CLOCK
      + ROUTED M5 ( 613000 296000 ) ( * 293000 ) ;
    - gated_6 ( u_lane_gate6 GCLK ) ( u_lane6 core_clk_gated ) + USE CLOCK
      + ROUTED M5 ( 720000 296000 ) ( * 293000 ) ;
    - free_6 ( u_lane_free6 GCLK ) ( u_lane6 core_clk_free ) + USE CLOCK
      + ROUTED M5 ( 723000 296000 ) ( * 293000 ) ;
    - gated_7 ( u_lane_gate7 GCLK ) ( u_lane7 core_clk_gated ) + USE CLOCK
      + ROUTED M5 ( 830000 296000 ) ( * 293000 ) ;
    - free_7 ( u_lane_free7 GCLK ) ( u_lane7 core_clk_free ) + USE CLOCK ;
END NETS
END DESIGN
