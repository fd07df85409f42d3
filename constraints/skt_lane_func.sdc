# ----------------------------------------------------------------------------
# skt_lane_func.sdc : lane partition constraints, functional mode
# ----------------------------------------------------------------------------
# Units: ps and fF.

# ============================================================================
# Core clock
# ============================================================================

create_clock -name core_clk -period 680 [get_ports {core_clk_free core_clk_gated}]

# The trunk delivers the two pins within 25 ps of each other, in either order.
# A source latency spanning 25 ps on the clock gives every path between the
# pins that spread in both directions. Paths inside one pin get it back by
# clock reconvergence pessimism removal, because their clock paths share it.
set_clock_latency -source -early  0 [get_clocks core_clk]
set_clock_latency -source -late  25 [get_clocks core_clk]

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ============================================================================
# Lane clock
# ============================================================================

create_clock -name lane_clk -period 4069 [get_ports lane_clk]

set_clock_uncertainty -setup 100 [get_clocks lane_clk]
set_clock_uncertainty -hold    8 [get_clocks lane_clk]

# ============================================================================
# Mode
# ============================================================================

# In functional mode the clock gates follow their enables and the ingest
# clock mux selects lane_clk.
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
# Ingest interface (lane_clk)
# ============================================================================

# The link's data counts from the lane_clk pin, because it comes with its
# clock from the receiver.
set ingest_inputs [get_ports {lane_data* lane_valid}]
set_input_delay -clock lane_clk -max 1900 $ingest_inputs
set_input_delay -clock lane_clk -min    0 $ingest_inputs

# ============================================================================
# Top interface (core_clk)
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set core_inputs [get_ports {cfg_* rd_ready scan_en scan_in*}]
set_input_delay {*}$outside -max 340 $core_inputs
set_input_delay {*}$outside -min   0 $core_inputs

set core_outputs [get_ports {gate_en stat_* rd_valid rd_last rd_data* scan_out*}]
set_output_delay {*}$outside -max 340 $core_outputs
set_output_delay {*}$outside -min   0 $core_outputs

# ============================================================================
# Resets
# ============================================================================

# Both resets are asserted asynchronously and released through the lane's
# own synchronizers, and the release is timed from the synchronizer outputs.
# The top bounds the assertion at two core cycles from its ports, well inside
# the minimum reset length of 16. The lane takes 900 ps of that and leaves
# 460 ps for the top's wire to the farthest lane.
set resets [get_ports {core_rst_n lane_rst_n}]
set_max_delay 900 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ============================================================================
# Ingest FIFO crossings
# ============================================================================

# lane_clk and core_clk are asynchronous. The Gray pointers and reset
# handshakes enter two-flop synchronizers, and the FIFO words are read only
# behind a synchronized pointer. One core cycle bounds each crossing, so a
# Gray pointer's bits land in the same destination cycle and a word is
# stable before its pointer is seen. Hold has no meaning across the two.
set_max_delay 680 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]

# The read pointer and the core-side reset cross back to lane_clk the same
# way, under the same one-cycle bound.
set_max_delay 680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
