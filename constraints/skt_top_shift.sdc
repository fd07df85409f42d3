# ----------------------------------------------------------------------------
# skt_top_shift.sdc : top-level constraints, scan shift
# ----------------------------------------------------------------------------
# Units: ps and fF.

# ============================================================================
# Scan clock
# ============================================================================

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold    8 [get_clocks scan_clk]

# ============================================================================
# Forwarded clock
# ============================================================================

# In shift the divider's gate is held open, so axi_clk follows scan_clk and
# axi_clk_out forwards it. The port carries a clock in both modes and is not
# timed as data. The clock is defined at the gate's output, as in functional
# mode, so that the registers of the AXI4-Lite side are clocked by it in
# every timer, and the AXI4-Lite ports count from it below.
set axi_gate_output [get_pins u_clock_root.u_axi_gate.u_icg/GCLK]
create_generated_clock -name axi_clk -source [get_ports scan_clk] -master_clock scan_clk \
    -divide_by 1 $axi_gate_output

create_generated_clock -name axi_clk_out -source $axi_gate_output -master_clock axi_clk \
    -divide_by 1 [get_ports axi_clk_out]

set_clock_uncertainty -setup 100 [get_clocks {axi_clk axi_clk_out}]
set_clock_uncertainty -hold    8 [get_clocks {axi_clk axi_clk_out}]

# ============================================================================
# Mode
# ============================================================================

# In shift the root mux selects scan_clk, every clock gate is held open and
# every flop shifts, so the core, AXI and lane clocks are not defined.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# AXI4-Lite slave (axi_clk_out)
# ============================================================================

# The chip's AXI4-Lite master is clocked by the forwarded clock in both
# modes, so these count from the axi_clk_out pin, as in functional mode.
# The block's mean scan_clk arrival would not serve, since the lanes'
# deeper trees put it about 100 ps after the AXI branch.
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set_input_delay -clock axi_clk_out -max 4000 $axil_inputs
set_input_delay -clock axi_clk_out -min    0 $axil_inputs

set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                             s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_output_delay -clock axi_clk_out -max 4000 $axil_outputs
set_output_delay -clock axi_clk_out -min    0 $axil_outputs

# ============================================================================
# Scan, lane and AXI4-Stream ports (scan_clk)
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# In shift the partitions' ingest clock muxes select the free core clock, so
# the lane clocks reach no register and are held to the scan budget as inputs.
set shift_inputs [get_ports -filter "direction == input" {lane_clk* lane_data* lane_valid* m_axis_tready scan_in*}]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min    0 $shift_inputs

set shift_outputs [get_ports -filter "direction == output" {scan_out* m_axis_*}]
set_output_delay {*}$outside -max 4000 $shift_outputs
set_output_delay {*}$outside -min    0 $shift_outputs

# ============================================================================
# Resets
# ============================================================================

# In shift every reset synchronizer passes its port's reset straight through,
# and the tester holds the reset ports inactive, so no reset net switches.
set_case_analysis 1 [get_ports {core_rst_n axi_rst_n lane_rst_n*}]
