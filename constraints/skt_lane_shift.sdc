# ----------------------------------------------------------------------------
# skt_lane_shift.sdc : lane partition constraints, scan shift
# ----------------------------------------------------------------------------
# Units: ps and fF.

# ============================================================================
# Scan clock
# ============================================================================

# In shift the trunk carries scan_clk to both core clock pins.
create_clock -name scan_clk -period 10000 [get_ports {core_clk_free core_clk_gated}]

# Same 25 ps window between the two pins as in functional mode.
set_clock_latency -source -early  0 [get_clocks scan_clk]
set_clock_latency -source -late  25 [get_clocks scan_clk]

set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold    8 [get_clocks scan_clk]

# ============================================================================
# Mode
# ============================================================================

# In shift every clock gate is open and every flop shifts. The ingest clock
# mux selects core_clk_free, so lane_clk clocks nothing.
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
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late  -cell_delay 1.10 $memories

# ============================================================================
# Port electrical
# ============================================================================

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk_free core_clk_gated lane_clk}]

# ============================================================================
# Ports (scan_clk)
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set shift_inputs [get_ports {cfg_* rd_ready scan_in*}]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min    0 $shift_inputs

# The ingest registers sit behind the ingest clock mux, about 270 ps after
# the clock pin at the fast corner and well after the lane's mean, while the
# top launches the link at its own mean, before that. The link therefore
# counts from the clock pin, as it does from lane_clk in functional mode.
set ingest_inputs [get_ports {lane_data* lane_valid}]
set_input_delay -clock scan_clk -max 4000 $ingest_inputs
set_input_delay -clock scan_clk -min    0 $ingest_inputs

set shift_outputs [all_outputs]
set_output_delay {*}$outside -max 4000 $shift_outputs
set_output_delay {*}$outside -min    0 $shift_outputs

# ============================================================================
# Resets
# ============================================================================

# In shift every reset synchronizer passes its port's reset straight through,
# and the tester holds the reset ports inactive, so no reset net switches.
set_case_analysis 1 [get_ports {core_rst_n lane_rst_n}]
