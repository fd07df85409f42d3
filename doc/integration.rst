..
   ----------------------------------------------------------------------------
   integration.rst : notes for the chip integration team
   ----------------------------------------------------------------------------

=====================================
Kampen-SKT integration notes
=====================================

1 Block summary
===============

Kampen-SKT is delivered as the hard macro ``skt_top``, built in ASAP7 for a
1.47 GHz core clock. The macro holds eight placements of the hardened lane
partition ``skt_lane`` (``u_lane0`` to ``u_lane7``) together with the top
level's own logic and memories. Each lane takes one tuner's sample stream on
its own link clock. The block sends occupancy records to the chip's DMA on a
64-bit AXI4-Stream and is controlled over AXI4-Lite. Ports and registers are
given in the Kampen-SKT interface specification, and the function in the
Kampen-SKT specification.

The main figures of the macro are given in the following table. Physical
figures are taken from the routed layout of run 11.

==========================  ===================================================
Item                        Value
==========================  ===================================================
Outline                     964.062 x 337.500 um (325,370.9 um2)
Lane partition              98.010 x 293.490 um, eight placements in one row
Metal used                  M1 to M7, with M7 kept free in reserved bands
Signal pins                 1,309 on M5, 261 north and 1,048 south
Supply pins                 VDD and VSS on M7, 96 full-height straps each
Clocks                      core_clk (1.47 GHz), lane_clk0 to 7 (245.76 MHz),
                            scan_clk (100 MHz), axi_clk_out (output)
Modes                       ``func``, ``shift``
Scan chains                 36 (four per lane, four at the top)
==========================  ===================================================

2 Physical
==========

2.1 Outline and placement
-------------------------

The die is 964.062 um wide and 337.500 um high. The eight lanes stand in one
row 8.100 um above the south edge, lane 0 at the west, all in the same
orientation. Lanes 0 to 3 start at x = 6.000, 116.016, 226.032 and 336.000 um
and lanes 4 to 7 at x = 527.856, 637.872, 747.936 and 857.904 um. The
93.846 um gap between lanes 3 and 4 is the spine, which holds the top's
memories and decision logic. The rest of the top's logic occupies a strip
along the north edge, and a strip along the south edge holds the ingest port
buffers.

The memories of the top are placed as given in the following table
(lower-left corner in um, run 11).

========================================  ====================  ==============  ==================  ======
Instance                                  Cell                  Size (um)       Corner (um)         Orient
========================================  ====================  ==============  ==================  ======
``u_decision.u_floor_ram.u_macro``        ``fakeram7_2048x39``  20.33 x 166.60  445.986, 134.736    FN
``u_decision.u_limit_ram.u_macro``        ``fakeram_256x128``   16.72 x 84.00   499.122, 217.392    N
``u_record_queue.u_beat0_ram.u_macro``    ``fakeram_256x64``    16.72 x 42.00   499.122, 171.216    N
``u_record_queue.u_beat1_ram.u_macro``    ``fakeram_256x64``    16.72 x 42.00   499.122, 125.040    N
========================================  ====================  ==============  ==================  ======

Each lane holds eight memories of its own: four ``fakeregfile_128x64``
(accumulator banks), three ``fakeregfile_64x64`` (the two FFT delay lines and
the overlap buffer) and one ``fakeram7_128x64`` (window coefficients). Every
memory is a kit black box with a typical timing view only (section 10).

2.2 Pin map
-----------

Every signal pin of the macro is on M5, on the north or the south edge. The
east and west edges carry no pins. Each lane's ingest pins stand on the south
edge directly under the partition that they feed. The clock pins are at the
centre of the north edge, with the AXI4-Lite port to their west and the
AXI4-Stream port to their east. The pins are grouped by edge in the
following table, with the span of their centres measured from the die's west
edge (run 11).

======  ================================================================  =====  =====  ==============
Edge    Ports                                                             Pins   Layer  x (um)
======  ================================================================  =====  =====  ==============
north   scan_in[35:32]                                                    4      M5     0.8 to 1.1
north   scan_in[4N+3:4N], scan_out[4N+3:4N] of lane N                     64     M5     above lane N
north   s_axil_*, irq, axi_clk_out, axi_rst_n                             117    M5     382.1 to 480.0
north   scan_out[35:32]                                                   4      M5     464.7 to 464.9
north   test_mode                                                         1      M5     469.4
north   core_rst_n                                                        1      M5     481.0
north   core_clk                                                          1      M5     482.0
north   scan_clk                                                          1      M5     482.2
north   m_axis_tdata[63:0], m_axis_tvalid, m_axis_tlast, m_axis_tready    67     M5     484.0 to 490.5
north   scan_en                                                           1      M5     529.1
south   lane_data0[127:0], lane_clk0, lane_rst_n0, lane_valid0            131    M5     22.5 to 35.0
south   lane_data1[127:0], lane_clk1, lane_rst_n1, lane_valid1            131    M5     132.5 to 145.0
south   lane_data2[127:0], lane_clk2, lane_rst_n2, lane_valid2            131    M5     242.6 to 255.0
south   lane_data3[127:0], lane_clk3, lane_rst_n3, lane_valid3            131    M5     352.5 to 365.0
south   lane_data4[127:0], lane_clk4, lane_rst_n4, lane_valid4            131    M5     544.4 to 556.9
south   lane_data5[127:0], lane_clk5, lane_rst_n5, lane_valid5            131    M5     654.4 to 666.9
south   lane_data6[127:0], lane_clk6, lane_rst_n6, lane_valid6            131    M5     764.5 to 776.9
south   lane_data7[127:0], lane_clk7, lane_rst_n7, lane_valid7            131    M5     874.4 to 886.9
======  ================================================================  =====  =====  ==============

The scan pins of each lane stand on the north edge within the lane's own
width. ``axi_clk_out`` is at x = 463.0 um, within the AXI4-Lite group.

2.3 Supply pins and the chip grid
---------------------------------

The supply pins of the macro are vertical straps of VDD and VSS on M7,
0.544 um wide, placed only outside the reserved bands (section 2.4). In each
30 um period from the west edge, starting at x0 = 30k um, the VDD straps are
centred at x0 + 10.771, x0 + 19.478 and x0 + 29.228 um and the VSS straps at
x0 + 11.815, x0 + 20.521 and x0 + 28.184 um. A pair of VDD and VSS straps
thus stands at each edge and in the middle of every free band, and the
pattern repeats with a pitch of 30.000 um. The 32 whole periods give 96
straps of each net, which run from y = 1.071 um to 336.429 um (VDD) and
336.537 um (VSS).

The abstract of run 11 has no other supply shapes. It lists 96 VDD and 96
VSS shapes, the straps above.

The block has no metal above M7. The chip's grid meets it with horizontal M8
straps of both nets that cross the M7 straps and connect to them through V7
cuts. The top's sign-off feeds the block's grid over every M7 pin shape, so
every full-height strap must be crossed and connected. Two straps of one net
are at most 13.631 um apart (VSS, across a reserved band).

2.4 Reserved M7 bands
---------------------

A third of the M7 tracks over the block is kept free for the chip's buses,
which cross the block from north to south on M7 (the kit's vertical layer).
The bands run over the full height of the die (y = 0 to 337.500 um), one at
the start of every 30.000 um period from the west edge. Band k covers x = 30k
to 30k + 9.999 um for k = 0 to 31, and band 32 is cut by the east edge to
x = 960.000 to 964.062 um. The 33 bands take 324.030 um of the die's width
(33.6%), and each whole band holds 156 tracks of the layout's M7 grid at a
pitch of 0.064 um. In the routed layout of run 11 the bands hold no M7 wire,
via or supply shape of the block.

Note that the abstract of run 11 does not show the bands. Its M7 obstructions
cover every band over the whole height of the macro, so a router that reads
only the abstract keeps out of the bands. The band positions above are those
of the layout.

3 Clocks and modes
==================

core_clk must run whenever any part of the block is used, because the
AXI4-Lite clock is derived from it. The block divides core_clk by two at its
clock root and forwards the result on ``axi_clk_out``. The chip's AXI4-Lite
master must be clocked from ``axi_clk_out`` in both modes, since the
AXI4-Lite budgets count from that pin (section 6). The forwarded clock has a
duty cycle of 25% (high for the first 340 ps of its 1360 ps period), because
a clock gate passes every second core_clk pulse. The master must therefore
work on the rising edge alone. The pin is driven from a leaf of the axi_clk
tree whose arrival is within 30 ps of the register file's port flops. Any
insertion delay of the chip's own tree from ``axi_clk_out`` to the master's
flops is taken from the chip's share of the budget.

Each ``lane_clkN`` comes with ``lane_dataN`` and ``lane_validN`` from the
receiver of lane N, and its budget counts from the lane clock pin. The lane
clocks are asynchronous to core_clk and to each other. The block
synchronizes every crossing inside, and the chip constraints place each of
them in a clock group of its own. core_clk and ``axi_clk_out`` are
synchronous, and paths between them are timed. Clock periods and uncertainties are given
in the Kampen-SKT specification, section 6.1.

The block has the two modes in the following table.

=====  =========  =======  ==========================================================
Mode   test_mode  scan_en  Operation
=====  =========  =======  ==========================================================
func   0          0        core_clk, axi_clk and the lane clocks run, scan ports idle
shift  1          1        every flop is clocked by scan_clk and every clock gate is
                           held open, resets held inactive by the tester
=====  =========  =======  ==========================================================

``test_mode`` is static in each mode. In shift the divider's gate is held
open, so ``axi_clk_out`` forwards scan_clk, which then clocks the AXI4-Lite
master. The ingest clock muxes of the partitions select the free core clock,
so the lane clocks reach no register.

4 Reset sequence
================

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The minimum lengths and the effect of each
reset alone are given in the Kampen-SKT interface specification, section 4.
The following order brings the block up.

1. Hold ``test_mode`` and ``scan_en`` at 0. Start core_clk and the lane
   clock of every lane in use, and assert all resets. The DMA's stream input
   is reset with ``core_rst_n``.
2. Hold ``core_rst_n`` low for at least 16 core_clk cycles, and each
   ``lane_rst_nN`` for at least 4 lane_clkN cycles and 16 core_clk cycles.
3. Release ``core_rst_n``. axi_clk and ``axi_clk_out`` start after the
   release. The initialization pass then rewrites every limit, floor entry,
   accumulator and window.
4. Keep ``axi_rst_n`` low for at least 8 core_clk cycles after the release
   of ``core_rst_n``, then release it.
5. Release ``lane_rst_nN`` of every lane in use.
6. Poll STATUS bit 0 until the initialization has finished, then write the
   windows, thresholds, limits and floors as needed, and enable the lanes in
   LANE_ENABLE.

AXI4-Lite traffic must not start while ``core_rst_n`` is asserted, because
axi_clk is stopped then and no transfer can complete. An assertion of
``core_rst_n`` stops axi_clk and ``axi_clk_out`` within three core cycles,
after a whole pulse. An access to the floor or limit memory before the
initialization has finished is held without a response, and holds every
later access behind it.

The chip's reset wires carry no timing check, because each reset is held for
its minimum length and released through a synchronizer inside the block.
Inside the block each reset port is bounded to 1360 ps (two core cycles) from
the pin to every synchronizer.

5 Data interfaces
=================

The lane inputs have no backpressure. An enabled lane takes a word in every
lane_clkN cycle with ``lane_validN`` high. A cycle with ``lane_validN`` low
between two words makes the lane prime again, so that its next frame is
built from 256 new samples.

The AXI4-Stream output never stalls the block. The decision pipeline can
queue one record of two beats every second core cycle, so the DMA must
accept a beat in every cycle while every bin is reported. The record queue
and the port's register slice hold up to 257 records. A record that finds the
queue full is dropped whole and counted in DROPPED_RECORDS and in the next
end-of-sweep record.

6 Port budgets
==============

The port budgets are given in the following table. The budget is the share
of the cycle that belongs to the chip, as an input delay before the block's
pin or an output delay after it, and every minimum delay is 0 ps. The
block's own constraints count
a budget either from the clock pin named or from the mean arrival of the
clock at the top's registers.

======================================  =====  ============  ==============  =============================
Interface                               Mode   Clock         Budget (ps)     Reference point
======================================  =====  ============  ==============  =============================
Lane links (lane_dataN, lane_validN)    func   lane_clkN     1800 of 4069    lane_clkN pin
AXI4-Lite inputs                        func   axi_clk_out   650 of 1360     axi_clk_out pin
AXI4-Lite outputs and irq               func   axi_clk_out   650 of 1360     axi_clk_out pin
AXI4-Stream (m_axis_*)                  func   core_clk      340 of 680      mean top register arrival
scan_en, scan_in, scan_out              func   core_clk      340 of 680      mean top register arrival
AXI4-Lite inputs, outputs and irq       shift  axi_clk_out   4000 of 10000   axi_clk_out pin
Every other timed port                  shift  scan_clk      4000 of 10000   mean top register arrival
Resets                                  both   none          no check        none
======================================  =====  ============  ==============  =============================

In shift the AXI4-Lite ports keep the ``axi_clk_out`` pin as their
reference, because the master is clocked by the forwarded scan_clk. The
block's mean scan_clk arrival over all its registers is set by the lanes'
deeper trees and lies well after the AXI branch of the tree, so it is not
the master's edge. For the same reason a mean arrival counts over the top's
registers alone, the ones behind the AXI4-Stream and the scan ports'
buffers, and the flat timing of both levels counts from the same point.

In functional mode the scan ports are timed for hold only, since
``scan_en`` is held at 0 and they carry no data.

The chip constraints of the hand-off views give the same budgets at the
block's pins, from the same reference points, for the chip's own timing, in
which the block's timing views hold its share of each budget. They expect
the instance name in ``skt_instance`` (``u_skt`` when unset), the mode in
``skt_mode`` (``func`` or ``shift``) and the folder of the views in
``skt_views`` (the folder of the constraints when unset). Each run of the
chip's timer loads one view, the functional view in ``func`` and the shift
view in ``shift``, because a timer with several corners loaded mixes their
delays.

The views carry the block's own clock insertion inside their arcs, and the
arc from core_clk (scan_clk in shift) to ``axi_clk_out`` gives the forwarded
clock its insertion at the pin, so the chip constraints propagate the clocks
from the block's pins. The mean arrival at the top's registers is a figure
of the layout that no arc carries. It is written beside each view, and the
chip constraints read the figure of the view that is loaded and count the
AXI4-Stream and scan budgets from a clock of the same period with that
figure as its source latency (``core_clk_mean``, ``scan_clk_mean``).
core_clk and ``axi_clk_out`` stand in one clock group. The views relate the
AXI4-Lite pins to core_clk, although the block launches and captures them
on axi_clk, and the chip constraints therefore allow two core_clk cycles
for setup at those pins and check hold on the same edge.

``make chip-timing`` times the views alone in a chip with these
constraints, in one timer run for each mode at the slow and at the fast
corner. It fails on negative slack, on a pin that has an arc of the view but
no timed check, and on a port delay given on a pin of the other direction.

7 Clock trunk
=============

The clock trunk runs from the core_clk pin at the north centre through the
root mux along the north strip to one tap for each lane and one for the top's
logic. Its nets are routed before any signal net, on M6 with drops on M5 and
none on M7, and each leg of the west half mirrors its east twin in length
and layer (Kampen-SKT specification, section 7). The figures of this section
are generated from the trunk report of the routed top of run 18, with the
parasitics of the extractor that sign-off runs. The lane pins' arrivals
spread over 7.9 ps at the slow corner and 6.4 ps at the fast corner, within
the specification's 25 ps.

.. include:: trunk_table.rst

8 IR drop
=========

The specification's static IR drop limit of 3% of the supply per rail is
shared between the two levels. Each level's drop is measured from its own
supply pins, over which the sign-off feeds the grid. The drop of the chip's
grid up to the block's M7 pins is not part of the 3% and must be held within
the chip's own budget. The shares and the measured drops are given in the
following table.

========================================  ======  ======================================
Part                                      Limit   Measured (sign-off of run 18)
========================================  ======  ======================================
Lane partition, M6 pins to its cells      1.0%    0.36% on VDD, 0.35% on VSS
Top, M7 pins to the lane pins and the     2.0%    0.96% on VDD, 1.00% on VSS
top's cells
Total per rail                            3%      1.32% on VDD, 1.35% on VSS
========================================  ======  ======================================

The top's worst drop lies at a clock trunk buffer in the north strip
(``clock_trunk_2``) on both rails.
Every channel between lanes lies under an M7 strap of each net, so that its
cells reach M7 through the top grid's M6 stubs.

9 Scan
======

The block has 36 scan chains on ports ``scan_in[35:0]`` and
``scan_out[35:0]``. Lane N uses bits 4N+3 to 4N and the top uses bits 35 to
32. All chains shift together on scan_clk at 100 MHz with ``test_mode`` and
``scan_en`` at 1, and every clock gate is held open. The chain lengths of
run 18 are given in the following table.

=========  ======  ==========  =============  ==============  ==============
Level      Chains  Scan flops  Longest chain  Shortest chain  Lockup latches
=========  ======  ==========  =============  ==============  ==============
skt_lane   4       22,771      5,693          5,692           2
skt_top    4       13,527      3,382          3,381           0
=========  ======  ==========  =============  ==============  ==============

A pattern is loaded in as many scan_clk cycles as the longest chain has
flops, while the previous pattern is unloaded. With the longest chain of
5,693 flops, a pattern takes 5,693 cycles, or 56.93 us at 100 MHz. The
lane's chains are longer than the top's because a lane has only four scan
ports for its 22,771 scan flops (Kampen-SKT specification, section 6.3).

10 Hand-off views
=================

``make views`` gathers the views of each level into ``build/views/LEVEL``.
The files of the macro are given in the following table. The lane
partition's folder holds the same set under the name ``skt_lane``, without
the chip constraints.

==================================  ===========================================
File                                Content
==================================  ===========================================
``skt_top.gds``                     layout, with the lane layouts merged in
``skt_top.lef``                     abstract with pins, supply pins and
                                    obstructions
``skt_top_slow.lib``                timing view, functional mode, slow corner
``skt_top_typical.lib``             timing view, functional mode, typical
                                    corner
``skt_top_fast.lib``                timing view, functional mode, fast corner
``skt_top_shift_slow.lib``          timing view, scan shift, slow corner
``skt_top_shift_typical.lib``       timing view, scan shift, typical corner
``skt_top_shift_fast.lib``          timing view, scan shift, fast corner
``skt_top_VIEW_reference.tcl``      mean clock arrival at the top's
                                    registers, beside each timing view
``skt_top.v``                       routed netlist
``skt_top_slow.spef``               parasitics, slow corner
``skt_top_typical.spef``            parasitics, typical corner
``skt_top_fast.spef``               parasitics, fast corner
``skt_top_func.sdc``                block constraints, functional mode
``skt_top_shift.sdc``               block constraints, scan shift
``skt_top_chip.sdc``                block interface for the chip's timing,
                                    both modes
==================================  ===========================================

The kit's memories have no layout, so the GDS holds them as empty cells.
Their timing views are typical only and carry a derate of 0.90 early and 1.10
late in the block's constraints, twice the margin of the other cells.

11 Open items
=============

Release 1.2's build (run 18, commit 0126af3) says SIGNOFF PASS at both
levels, and its views, gathered by ``make views``, are the hand-off. They
hold the shift views and the mean clock arrival beside each view, which the
chip constraints of section 6 read, and the chip-level timing of run 18 met
every budget on them. Release 1.1's views (run 11) lack both.

The chip constraints set the input budgets on the block's input pins.
OpenSTA 3.1 starts no path at an input delay on a pin that is also the
endpoint of a check in the view, so in that timer the input budgets must
be set on the chip's drivers of those pins.

