# ----------------------------------------------------------------------------
# skt_top_chip.sdc : block interface for the chip's timing
# ----------------------------------------------------------------------------
# Units: ps and fF. The block stands in the chip as instance $skt_instance
# and is timed through one of its Liberty views; $skt_mode is func or shift,
# and $skt_views the folder of the views.

if {![info exists skt_instance]} {
  set skt_instance u_skt
}
if {![info exists skt_mode]} {
  set skt_mode func
}
if {![info exists skt_views]} {
  set skt_views [file dirname [file normalize [info script]]]
}

proc skt_pins {names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins $::skt_instance/$name]
  }
  return $pins
}

# Pins of the block by direction
proc skt_pins_in {direction names} {
  return [get_pins -filter "direction == $direction" [lmap name $names {string cat $::skt_instance/ $name}]]
}

# ============================================================================
# Reference arrival
# ============================================================================

# The mean arrival of the mode's clock at the top's registers is the
# reference of the AXI4-Stream and scan budgets. It is a figure of the
# layout that the views' arcs do not carry. Each view is written with its
# own figure beside it, and the figure of the view that is loaded is read.
set skt_library [lindex [split [get_full_name [get_lib_cells -of_objects [get_cells $skt_instance]]] /] 0]
set skt_reference_file [file join $skt_views ${skt_library}_reference.tcl]
if {![file exists $skt_reference_file]} {
  error "skt_top_chip.sdc: no reference arrival for the view $skt_library in $skt_views"
}
source $skt_reference_file

# ============================================================================
# Clocks
# ============================================================================

if {$skt_mode eq "func"} {

  # core_clk
  create_clock -name core_clk -period 680 [skt_pins core_clk]
  set_clock_uncertainty -setup 20 [get_clocks core_clk]
  set_clock_uncertainty -hold   8 [get_clocks core_clk]

  # The same clock at the mean arrival of the top's registers
  create_clock -name core_clk_mean -period 680
  set_clock_latency -source $skt_reference_ps(core_clk) [get_clocks core_clk_mean]
  set_clock_uncertainty -setup 20 [get_clocks core_clk_mean]
  set_clock_uncertainty -hold   8 [get_clocks core_clk_mean]

  # axi_clk_out is core_clk divided by two inside the block, high for the
  # first quarter of its period.
  create_generated_clock -name axi_clk_out -source [skt_pins core_clk] -master_clock core_clk \
      -edges {1 2 5} [skt_pins axi_clk_out]
  set_clock_uncertainty -setup 40 [get_clocks axi_clk_out]
  set_clock_uncertainty -hold   8 [get_clocks axi_clk_out]

  # Lane link clocks at 245.76 MHz
  foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name lane_clk$lane -period 4069 [skt_pins lane_clk$lane]
    set_clock_uncertainty -setup 100 [get_clocks lane_clk$lane]
    set_clock_uncertainty -hold    8 [get_clocks lane_clk$lane]
  }

  # The views hold the block's own insertion in their arcs, and the arc
  # from core_clk to axi_clk_out gives that clock its insertion at the pin.
  # The clocks are therefore propagated from the block's pins, also before
  # the chip's tree is built, because with ideal clocks axi_clk_out would
  # lose its insertion.
  set_propagated_clock [get_clocks {core_clk axi_clk_out lane_clk*}]

  # The lane clocks are asynchronous to the core and to each other, and the
  # block synchronizes every crossing inside. core_clk and axi_clk_out are
  # synchronous, so paths between them are timed.
  set_clock_groups -asynchronous -group {core_clk core_clk_mean axi_clk_out} \
      -group lane_clk0 -group lane_clk1 -group lane_clk2 -group lane_clk3 \
      -group lane_clk4 -group lane_clk5 -group lane_clk6 -group lane_clk7

  # Functional mode holds the test controls low.
  set_case_analysis 0 [skt_pins {test_mode scan_en}]

} else {

  # scan_clk
  create_clock -name scan_clk -period 10000 [skt_pins scan_clk]
  set_clock_uncertainty -setup 100 [get_clocks scan_clk]
  set_clock_uncertainty -hold    8 [get_clocks scan_clk]

  # The same clock at the mean arrival of the top's registers
  create_clock -name scan_clk_mean -period 10000
  set_clock_latency -source $skt_reference_ps(scan_clk) [get_clocks scan_clk_mean]
  set_clock_uncertainty -setup 100 [get_clocks scan_clk_mean]
  set_clock_uncertainty -hold    8 [get_clocks scan_clk_mean]

  # In shift axi_clk_out forwards scan_clk to the AXI4-Lite master, which
  # keeps it as its clock in both modes.
  create_generated_clock -name axi_clk_out -source [skt_pins scan_clk] -master_clock scan_clk \
      -divide_by 1 [skt_pins axi_clk_out]
  set_clock_uncertainty -setup 100 [get_clocks axi_clk_out]
  set_clock_uncertainty -hold    8 [get_clocks axi_clk_out]

  # Propagated from the block's pins, as in functional mode
  set_propagated_clock [get_clocks {scan_clk axi_clk_out}]

  # The tester holds test_mode and scan_en high and every reset inactive.
  set_case_analysis 1 [skt_pins {test_mode scan_en core_rst_n axi_rst_n lane_rst_n*}]
}

# ============================================================================
# Budgets at the block's pins
# ============================================================================

# The block's views hold its own share of every port budget. The chip's
# wires and registers keep the rest, as the integration notes give.
set axil_inputs  [skt_pins_in input  {s_axil_*}]
set axil_outputs [skt_pins_in output {s_axil_* irq}]

if {$skt_mode eq "func"} {

  # AXI4-Lite (axi_clk_out)
  set_input_delay  -clock axi_clk_out -max 650 $axil_inputs
  set_input_delay  -clock axi_clk_out -min   0 $axil_inputs
  set_output_delay -clock axi_clk_out -max 650 $axil_outputs
  set_output_delay -clock axi_clk_out -min   0 $axil_outputs

  # The views relate the AXI4-Lite pins to core_clk, while the block
  # launches and captures them only on axi_clk, every second core_clk
  # edge. Two core_clk cycles at these pins restore the axi_clk cycle. The
  # clock trunk report finds every register behind these pins on axi_clk.
  set_multicycle_path -setup 2 -end   -from [get_clocks axi_clk_out] -through $axil_inputs
  set_multicycle_path -hold  1 -end   -from [get_clocks axi_clk_out] -through $axil_inputs
  set_multicycle_path -setup 2 -start -through $axil_outputs -to [get_clocks axi_clk_out]
  set_multicycle_path -hold  1 -start -through $axil_outputs -to [get_clocks axi_clk_out]

  # AXI4-Stream and scan (core_clk at the mean arrival)
  set core_inputs  [skt_pins_in input  {m_axis_* scan_en scan_in*}]
  set core_outputs [skt_pins_in output {m_axis_* scan_out*}]
  set_input_delay  -clock core_clk_mean -max 340 $core_inputs
  set_input_delay  -clock core_clk_mean -min   0 $core_inputs
  set_output_delay -clock core_clk_mean -max 340 $core_outputs
  set_output_delay -clock core_clk_mean -min   0 $core_outputs

  # Lane links (lane_clkN pin)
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
  # 0. The equivalence proofs of both levels, made with scan_en at 0 and
  # the scan outputs left out, show it for the netlists. Their setup is
  # left out here and timed in shift, and their hold is kept.
  set_false_path -setup -to [skt_pins scan_in*]
  set_false_path -setup -through [skt_pins scan_out*]

} else {

  # AXI4-Lite (axi_clk_out)
  set_input_delay  -clock axi_clk_out -max 4000 $axil_inputs
  set_input_delay  -clock axi_clk_out -min    0 $axil_inputs
  set_output_delay -clock axi_clk_out -max 4000 $axil_outputs
  set_output_delay -clock axi_clk_out -min    0 $axil_outputs

  # Every other port (scan_clk at the mean arrival). The lane clocks reach
  # no register in shift and are held to the same budget as inputs.
  set shift_inputs  [skt_pins_in input  {lane_clk* lane_data* lane_valid* m_axis_tready scan_in*}]
  set shift_outputs [skt_pins_in output {m_axis_* scan_out*}]
  set_input_delay  -clock scan_clk_mean -max 4000 $shift_inputs
  set_input_delay  -clock scan_clk_mean -min    0 $shift_inputs
  set_output_delay -clock scan_clk_mean -max 4000 $shift_outputs
  set_output_delay -clock scan_clk_mean -min    0 $shift_outputs
}
