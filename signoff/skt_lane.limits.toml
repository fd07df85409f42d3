# skt_lane: the specification's limits for one lane partition
kind = "block"
kit = "asap7"
cells = 78000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 3.0, fakeregfile_128x64 = 3.0, fakeram7_128x64 = 3.0 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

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

# Outline, fixed at RTL freeze from 62% starting utilization (98.01 x 293.49 um)

[[goal]]
figure = "die_area_um2"
max = 28765
