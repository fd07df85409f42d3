# ----------------------------------------------------------------------------
# chip_release_1_1.sdc : chip constraints of release 1.1, a kept bad case
# ----------------------------------------------------------------------------
# Units: ps and fF. The block stands in the chip as instance $skt_instance
# and is timed through its Liberty views; $skt_mode is func or shift.

if {![info exists skt_instance]} {
  set skt_instance u_skt
}
if {![info exists skt_mode]} {
  set skt_mode func
}

proc skt_pins {names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins $::skt_instance/$name]
  }
  return $pins
}

# ============================================================================
# Clocks
# ============================================================================

if {$skt_mode eq "func"} {

  # The chip drives core_clk at 1.47 GHz and each tuner's link clock at
  # 245.76 MHz, asynchronous to the core and to each other.
  create_clock -name core_clk -period 680 [skt_pins core_clk]
  set_clock_uncertainty -setup 20 [get_clocks core_clk]
  set_clock_uncertainty -hold   8 [get_clocks core_clk]

  foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name lane_clk$lane -period 4069 [skt_pins lane_clk$lane]
    set_clock_uncertainty -setup 100 [get_clocks lane_clk$lane]
    set_clock_uncertainty -hold    8 [get_clocks lane_clk$lane]
  }

  # axi_clk_out is core_clk divided by two inside the block, high for the
  # first quarter of its period. The AXI4-Lite master runs on it.
  create_generated_clock -name axi_clk_out -source [skt_pins core_clk] -master_clock core_clk \
      -edges {1 2 5} [skt_pins axi_clk_out]
  set_clock_uncertainty -setup 40 [get_clocks axi_clk_out]
  set_clock_uncertainty -hold   8 [get_clocks axi_clk_out]

  # The link clocks and the core clock never meet in a path outside the
  # block, which synchronizes every crossing inside.
  set_clock_groups -asynchronous -group core_clk -group axi_clk_out \
      -group lane_clk0 -group lane_clk1 -group lane_clk2 -group lane_clk3 \
      -group lane_clk4 -group lane_clk5 -group lane_clk6 -group lane_clk7

  # Functional mode holds the test controls low.
  set_case_analysis 0 [skt_pins {test_mode scan_en}]

} else {

  # In shift every register of the block shifts on scan_clk, and
  # axi_clk_out forwards it to the AXI4-Lite master, which keeps it as its
  # clock in both modes.
  create_clock -name scan_clk -period 10000 [skt_pins scan_clk]
  set_clock_uncertainty -setup 100 [get_clocks scan_clk]
  set_clock_uncertainty -hold    8 [get_clocks scan_clk]

  create_generated_clock -name axi_clk_out -source [skt_pins scan_clk] -master_clock scan_clk \
      -divide_by 1 [skt_pins axi_clk_out]

  # The tester holds test_mode and scan_en high and every reset inactive.
  set_case_analysis 1 [skt_pins {test_mode scan_en core_rst_n axi_rst_n lane_rst_n*}]
}

# ============================================================================
# Budgets at the block's pins
# ============================================================================

# The block's Liberty views hold its own share of every port budget. The
# chip's wires and registers keep the rest, as the integration notes give.
if {$skt_mode eq "func"} {

  # AXI4-Stream: 340 ps of the 680 ps cycle belong to the chip, counted
  # from the block's core_clk pin.
  set_input_delay  -clock core_clk -max 340 [skt_pins m_axis_tready]
  set_input_delay  -clock core_clk -min   0 [skt_pins m_axis_tready]
  set_output_delay -clock core_clk -max 340 [skt_pins {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
  set_output_delay -clock core_clk -min   0 [skt_pins {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

  # AXI4-Lite: the master's 650 ps of the 1360 ps cycle, counted from the
  # axi_clk_out pin.
  set_input_delay  -clock axi_clk_out -max 650 [skt_pins {s_axil_aw* s_axil_w* s_axil_bready s_axil_ar* s_axil_rready}]
  set_input_delay  -clock axi_clk_out -min   0 [skt_pins {s_axil_aw* s_axil_w* s_axil_bready s_axil_ar* s_axil_rready}]
  set_output_delay -clock axi_clk_out -max 650 [skt_pins {s_axil_awready s_axil_wready s_axil_b* s_axil_arready s_axil_r* irq}]
  set_output_delay -clock axi_clk_out -min   0 [skt_pins {s_axil_awready s_axil_wready s_axil_b* s_axil_arready s_axil_r* irq}]

  # Lane links come with their clocks from the receivers: 1800 ps of the
  # 4069 ps cycle belong to the chip.
  foreach lane {0 1 2 3 4 5 6 7} {
    set link [skt_pins "lane_data$lane* lane_valid$lane"]
    set_input_delay -clock lane_clk$lane -max 1800 $link
    set_input_delay -clock lane_clk$lane -min    0 $link
  }

  # Resets are asynchronous at the block's pins. Each is held for its
  # minimum length and released through a synchronizer inside the block,
  # so the chip's reset wires carry no timing check.
  set_false_path -to [skt_pins {core_rst_n axi_rst_n lane_rst_n*}]

  # Scan ports carry no data in functional mode, since scan_en is held at
  # 0; their setup is left out here and timed in shift.
  set_false_path -setup -to [skt_pins scan_in*]
  set_false_path -setup -through [skt_pins scan_out*]

} else {

  # In shift the chip keeps 4 ns of the 10 ns scan cycle at every port.
  set shift_inputs [skt_pins {scan_in* lane_data* lane_valid* m_axis_tready}]
  set_input_delay -clock scan_clk -max 4000 $shift_inputs
  set_input_delay -clock scan_clk -min    0 $shift_inputs
  set shift_outputs [skt_pins {scan_out* m_axis_tdata* m_axis_tvalid m_axis_tlast}]
  set_output_delay -clock scan_clk -max 4000 $shift_outputs
  set_output_delay -clock scan_clk -min    0 $shift_outputs

  # AXI4-Lite counts from the axi_clk_out pin here too.
  set_input_delay  -clock axi_clk_out -max 4000 [skt_pins {s_axil_aw* s_axil_w* s_axil_bready s_axil_ar* s_axil_rready}]
  set_input_delay  -clock axi_clk_out -min    0 [skt_pins {s_axil_aw* s_axil_w* s_axil_bready s_axil_ar* s_axil_rready}]
  set_output_delay -clock axi_clk_out -max 4000 [skt_pins {s_axil_awready s_axil_wready s_axil_b* s_axil_arready s_axil_r* irq}]
  set_output_delay -clock axi_clk_out -min    0 [skt_pins {s_axil_awready s_axil_wready s_axil_b* s_axil_arready s_axil_r* irq}]
}
