# skt_top: the top level as implemented, with the lane partition hardened
include = "signoff/skt_top.limits.toml"
design = "design.json"

[vars]
layout = "build/skt_top"
lane   = "build/skt_lane"

[files]
synth = "build/skt_top/synth/skt_top.v"
def   = "$layout/final.def"
gds   = "$layout/skt_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/skt_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/skt_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Outside shift the scan ports are timed like the AXI4-Stream, against the
# mean arrival of core_clk.

# In shift axi_clk is scan_clk through the divider's open gate, and
# axi_clk_out forwards it, so both take the scan clock's period and
# uncertainty.
[[timing.clock]]
name           = ["axi_clk*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.port]]
name      = ["scan_en", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.34]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.34]

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------
# Hardened once and placed eight times; its views come from the lane's own
# layout, one corner a session.

[[macro]]
name   = "skt_lane"
lef    = "$lane/skt_lane.lef"
gds    = "$lane/skt_lane.gds"
lib    = { slow = "$lane/skt_lane_slow.lib", typical = "$lane/skt_lane_typical.lib", fast = "$lane/skt_lane_fast.lib" }
report = "build/signoff/skt_lane/report.json"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# Kit views with a typical corner only; behavioural models of our own. The
# lane's memories are listed too, as the top's RTL holds them.

[[macro]]
name  = "fakeram7_2048x39"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_2048x39.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib" }
model = ["macros/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.v"]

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
scheme = "static"
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
modes  = ["func"]
reason = "scan data: with scan_en held at 0 no lane register reads its scan input, and setup of these pins is left out in functional mode (the equivalence proofs hold scan_en at 0)"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "lane_rst_n*"]
to     = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
modes  = ["func"]
reason = "each lane releases both resets through its own two-flop synchronizers, which the lane's own run judges"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through a two-flop synchronizer in its domain"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "the widest writable field is the floor word's 27 bits; AXI4-Lite keeps its 32-bit data bus"
