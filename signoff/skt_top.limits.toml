# skt_top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_2048x39 = 5.0, fakeram_256x128 = 5.0, fakeram_256x64 = 5.0 }

# Clocks

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["axi_clk*"]
modes = ["func"]
period_ns = 1.360
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["lane_clk*"]
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Port budgets

[[timing.port]]
name = ["lane_data*", "lane_valid*"]
modes = ["func"]
input_ns = [0.0, 1.8]
against = "pin"

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
against = "pin"

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Any other port timed in scan shift is held to the scan budget.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["core_clk", "lane_clk*", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput

[[goal]]
figure = "bench_transform_cycles"
max = 128

[[goal]]
figure = "bench_dropped_samples"
max = 0

# Outline, fixed at RTL freeze from 62% starting utilization of the lanes (964.06 x 337.50 um)

[[goal]]
figure = "die_area_um2"
max = 325371
