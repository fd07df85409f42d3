# ----------------------------------------------------------------------------
# skt_top_func.sdc : top-level constraints, functional mode
# ----------------------------------------------------------------------------
# Units: ps and fF.

# ============================================================================
# Core clock
# ============================================================================

create_clock -name core_clk -period 680 [get_ports core_clk]

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ============================================================================
# AXI clocks
# ============================================================================

# The divider's toggle flop opens the clock gate on every other core_clk
# pulse, so axi_clk is high for the first quarter of its period.
set axi_gate_output [get_pins u_clock_root.u_axi_gate.u_icg/GCLK]
create_generated_clock -name axi_clk -source [get_ports core_clk] -master_clock core_clk \
    -edges {1 2 5} $axi_gate_output

create_generated_clock -name axi_clk_out -source $axi_gate_output -master_clock axi_clk \
    -divide_by 1 [get_ports axi_clk_out]

set_clock_uncertainty -setup 40 [get_clocks {axi_clk axi_clk_out}]
set_clock_uncertainty -hold   8 [get_clocks {axi_clk axi_clk_out}]

# ============================================================================
# Lane clocks
# ============================================================================

# Each lane clock reaches only its own partition, so the top times no path
# between lane clocks or from a lane clock to core_clk.
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name lane_clk$lane -period 4069 [get_ports lane_clk$lane]
    set_clock_uncertainty -setup 100 [get_clocks lane_clk$lane]
    set_clock_uncertainty -hold    8 [get_clocks lane_clk$lane]
}

# ============================================================================
# Mode
# ============================================================================

# In functional mode the root mux selects core_clk and every clock gate
# follows its enable.
set_case_analysis 0 [get_ports test_mode]

# Scan is idle in functional mode, so the scan ports and SI pins carry no path.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have a typical view only, so they carry twice the margin.
set memories [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late  -cell_delay 1.10 $memories

# ============================================================================
# Port electrical
# ============================================================================

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk scan_clk lane_clk*}]

# ============================================================================
# Lane links (lane_clkN)
# ============================================================================

# Each link's data counts from its own lane_clkN pin.
foreach lane {0 1 2 3 4 5 6 7} {
    set link [get_ports "lane_data$lane* lane_valid$lane"]
    set_input_delay -clock lane_clk$lane -max 1800 $link
    set_input_delay -clock lane_clk$lane -min    0 $link
}

# ============================================================================
# AXI4-Lite slave (axi_clk_out)
# ============================================================================

# The master is clocked by the forwarded clock, so these count from the
# axi_clk_out pin.
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set_input_delay -clock axi_clk_out -max 650 $axil_inputs
set_input_delay -clock axi_clk_out -min   0 $axil_inputs

set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                             s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_output_delay -clock axi_clk_out -max 650 $axil_outputs
set_output_delay -clock axi_clk_out -min   0 $axil_outputs

# ============================================================================
# AXI4-Stream master and test ports (core_clk)
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set core_inputs [get_ports {m_axis_tready scan_en scan_in*}]
set_input_delay {*}$outside -max 340 $core_inputs
set_input_delay {*}$outside -min   0 $core_inputs

set core_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast scan_out*}]
set_output_delay {*}$outside -max 340 $core_outputs
set_output_delay {*}$outside -min   0 $core_outputs

# Scan paths carry no data in functional mode, because scan_en is held at 0:
# no functional register or output takes a scan input, and no scan output
# carries functional data. The equivalence proofs of both levels, made with
# scan_en at 0 and the scan outputs left out, show it for the netlists. Only
# their setup is left out here, on the top's scan ports and on the lanes'
# scan pins, whose timing views time them as inputs and outputs of core_clk.
# Shift mode times these paths in full, and hold stays timed in both modes.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
set_false_path -setup -to [get_pins u_lane*/scan_in*]
set_false_path -setup -through [get_pins u_lane*/scan_out*]

# ============================================================================
# Resets
# ============================================================================

# Every reset is asserted asynchronously and released through a two-flop
# synchronizer in its domain (inside the partitions for the lane resets).
# The bound keeps the assertion within two core cycles of every synchronizer,
# well inside the minimum reset length of 16 core cycles. The release skew
# between domains is a cycle in any case, since each synchronizer resolves on
# its own.
set resets [get_ports {core_rst_n axi_rst_n lane_rst_n*}]
set_max_delay 1360 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
