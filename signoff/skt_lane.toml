# skt_lane: the lane partition as implemented
include = "signoff/skt_lane.limits.toml"
design = "designs/skt_lane.json"

[vars]
layout = "build/skt_lane"

[files]
synth = "build/skt_lane/synth/skt_lane.v"
def   = "$layout/final.def"
gds   = "$layout/skt_lane.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/skt_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/skt_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The lane's own share of the top's budgets: the ingest link keeps 100 ps of
# the top's 1.8 ns for the south strip, and each core-clock port takes half a
# cycle, the other half being the top's wire to its registered end.

[[timing.port]]
name      = ["lane_data*", "lane_valid"]
modes     = ["func"]
input_ns  = [0.0, 1.9]
against   = "pin"

[[timing.port]]
name      = ["cfg_*", "rd_ready", "scan_en", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.34]

[[timing.port]]
name      = ["gate_en", "stat_*", "rd_valid", "rd_last", "rd_data*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.34]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["lane_data*", "lane_valid"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
against   = "pin"

[[timing.port]]
name      = ["core_clk_free", "core_clk_gated", "lane_clk"]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# Kit views with a typical corner only; behavioural models of our own.

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["macros/fakeram7_128x64.v"]

# The top's memories, for the testbench that runs the lane in place.

[[macro]]
name  = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL has the ports, outputs tied low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lane_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through a two-flop synchronizer in its domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.wr_gray", "u_fifo.rd_gray", "u_fifo.drop_gray", "u_fifo.lost_gray"]
reason = "ingest FIFO pointers and lost-word counts in Gray code, one bit changing at a time, into two-flop synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2"]
reason = "the lane's core reset holds the FIFO's write side through its own synchronizer on the write clock"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.entry"]
reason = "FIFO words, read only at addresses that the synchronized write pointer has passed"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the core clock tree and the ingest clock tree"
