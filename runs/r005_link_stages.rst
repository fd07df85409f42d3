..
   ----------------------------------------------------------------------------
   r005_link_stages.rst : register stages between the lanes and the top
   ----------------------------------------------------------------------------

=============================================
Run 5: register stages across the die
=============================================

Run 4 missed the placed-timing goal of -34 ps at both levels. Its paths
showed three causes: the lane's rd_ready fed 133 register enables within
half a cycle, one configuration register at the top drove all eight lanes
across up to 430 um, and the register file's request reached the decision
pipeline's hazard compare in the cycle it crossed from axi_clk. The first
top route of this run then showed the same kind of miss on the way back:
every lane output that met logic or a register at the die's centre in one
cycle (rd_valid into the decision clock enable, the status words, the
arbiter's rd_ready) missed by 100 to 150 ps.

The fixes were made in the RTL:

* the lane registers rd_ready at its port;
* each lane has a register stage beside it at the top (configuration out,
  status and rd_valid in, rd_ready out), and the arbiter waits two more
  cycles before it asks a lane again, so a link passes one item every five
  core cycles;
* the decision pipeline registers the register file's request and index
  before any logic reads them;
* reset assertion is bounded at two core cycles (the lane takes 900 ps of
  it), inside the minimum reset length of 16 core cycles.

The lane's floorplan also changed. With the lane's new cell area no M5
strap offset cleared every memory pin edge, and the router left 576 M4
faults at the east accumulator banks. The east memory column now moves west
by 1.836 um, to the position with the widest margin (0.18 um), and the
router ends clean.

1 Figures
=========

Both levels were built with eight threads. Slacks are setup and hold at the
slow and fast corner in ps, as the layout tool reports them; the placement
rows are with ideal clocks.

==========  ==========  ===============  ==============  ========  =====  ========
Level       Stage       WNS / TNS        Hold            Cells     Util.  DRC
==========  ==========  ===============  ==============  ========  =====  ========
skt_lane    place       -28.8 / -10.9    -53.2 (ideal)   100,805   64%    -
skt_lane    cts         -98.9 / -35.1    -5.4            106,730   66%    -
skt_lane    route       -34.3 / -6.5     -2.6            108,072   66%    0
skt_top     place       -9.2 / -0.0      -25.6 (ideal)   58,014    76%    -
skt_top     cts         -129.0 / -16.7   +1.2            63,908    76%    -
skt_top     route       -189.7 / -11.5   +3.3            78,900    77%    0
==========  ==========  ===============  ==============  ========  =====  ========

TNS is in ns. Both levels now meet the placed-timing goal. The routed top
improved from -268.5 to -189.7 ps; its worst paths are now m_axis_tready
into the record queue's output registers, whose clock arrives 90 ps before
the mean arrival that the port budget counts from, and the register file's
reads of the lanes' status words (-61.6 ps).

The die is 964.06 by 337.50 um. The routed lane's SLVT share is 7.5% and the
top's 20.9%. The scan flush of the routed netlists measured four lane
chains of 5,357 to 5,358 flops and four top chains of 3,007 to 3,008.

2 Flat timing
=============

The project's flat timing of both routed levels gave the following figures.
Scan-in pins are no longer timed in functional mode, since the equivalence
proofs hold scan_en at 0.

====================================  =========  =========  =====
Figure                                SS         FF         Limit
====================================  =========  =========  =====
func setup                            -199.6     +19.0      0
func hold                             +16.1      -11.2      0
shift hold                            -161.5     -135.2     0
regional gate enables, setup          +88.8      +334.5     0
regional gate enables, hold           +322.6     +194.5     0
core_clk insertion at flops           420 - 479  282 - 333  650
skew across the block                 58.1       51.5       120
skew of the top's own flops           58.1       45.1       60
parked power against full load        7.66%      5.36%      15%
====================================  =========  =========  =====

The power figures are vectorless: full load opens every regional gate with
a toggle rate of 0.1 a cycle at every register output and input; parked
lanes close the nine regional gates with no toggling outside the clocks.
The shift hold misses are at axi_clk_out and at the lanes' FIFO reset
synchronizers.

3 Unchecked and open
====================

A probe that took the decision clock enable from the registered lane flags
failed the testbench's resets run: a record decided with the thresholds in
force before axi_rst_n left after the testbench had switched its model to
the reset values. The Interface specification, section 5, now states the
order of records around a threshold change, and the testbench follows it.
