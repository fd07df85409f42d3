..
   ----------------------------------------------------------------------------
   r009_trunk_routing.rst : routed clock trunk and port references
   ----------------------------------------------------------------------------

=============================================
Run 9: the routed trunk and the port references
=============================================

Run 9 takes the two misses of the project's own checks that release 1.0
left open: the clock trunk's arrivals at the lane pins, spread over 35.8 ps
at the slow corner against 25 ps, and the flat port hold in shift, -22.1 ps
at the fast corner. Every trial below rebuilt the top from the same lane,
whose layout with four threads repeats run 8's exactly (placed +11.1 ps,
ECO +5.6 ps, hold +10.1 ps), and each was judged on the routed top's trunk
report and, from the fifth on, on the flat timing of both levels.

1 Cause of the trunk spread
===========================

In run 8 the trunk's nets were routed with the signal nets, on M6 and M7,
and the router took the east legs straight along M6 while each west leg
detoured over 20 to 26 um of M7. A build of the same design with eight
threads in place of four routed the legs otherwise and read 10.2 ps, so
the spread followed the router's choices, not the trunk's design. Two
smaller asymmetries came from the placement of the trunk's cells. Both
half buffers stood east of the root buffer, so each west half began about
9 um farther from its first leg, and every cell kept the row's orientation,
so a west-going leg left its driver from the far side of the cell and
reached its load's near side, about 1.6 um longer per leg than its east
twin.

2 Changes
=========

The trunk is now routed in a stage of its own between the shift stage and
the signal routing (``make trunk_route-skt_top``). Every other net is held
out of both routers for that stage, the trunk's nets are routed on M5 and
M6 with double spacing, and the nets and their cells are then kept under
dont_touch, which holds their wires through repair and the later routing.
The half buffers stand on either side of the root buffer, and each tree
buffer of the east half is flipped and ends where its west twin starts.
The trunk report now lists each trunk net's wire by layer beside the net
that mirrors it, and fails on any trunk wire on M7.

3 Trials
========

Each trial is given in the following table with the layout's own setup
after the ECO stage and the lane pins' spread at both corners in
functional mode (shift reads the same to 0.1 ps).

=====  ==========================================================  ===========  ===========  =========
Trial  Trunk                                                       ECO setup    Spread SS    Spread FF
=====  ==========================================================  ===========  ===========  =========
1      routed first, all cells east of the root flipped, chain     -72.4 ps     7.2 ps       4.9 ps
       to the top's tap moved two rows up
2      as 1 with the chain back in the trunk's row                 +2.0 ps      not read     not read
3      routed first, cells placed as in release 1.0                +15.0 ps     10.3 ps      7.3 ps
4      as 3 with the west half buffer west of the root buffer      +22.0 ps     10.4 ps      7.8 ps
5      as 4 with the east tree buffers flipped and mirrored        +19.3 ps     7.3 ps       5.0 ps
6      as 5 with eight stages to the top's tap in place of nine    +20.4 ps     7.6 ps       5.3 ps
7      as 6 with the AXI4-Lite ports on axi_clk_out in shift       +18.1 ps     6.1 ps       3.9 ps
=====  ==========================================================  ===========  ===========  =========

Trials 1 and 2 moved cells at the die's centre, where the decision
pipeline and the register file meet the north pins. Trial 1's placement
then stretched the path from ``u_decision.core_restart`` into
``u_regfile.s_axil_rdata[26]`` to 616 ps of data, and trial 2's repair left
``m_axis_tready`` into the stream slice at -95.7 ps after routing, which
the ECO stage brought back only to +2.0 ps. Neither was taken further.
Trials 3 and 4 kept the centre as it was and met timing, but left the west
legs 4 to 9 um longer and the west lanes 5 ps later. Trial 5 mirrored the
tree and brought every leg within 2.6 um of its twin::

  west half            131.0 um    east half            128.4 um
  lanes 0 to 3, leg 1  132.7 um    lanes 4 to 7, leg 1  131.8 um
  tap of lanes 0, 1    116.1 um    tap of lanes 6, 7    116.1 um

4 The top's tap
===============

With the routed trunk the lane pins arrive at 250 to 260 ps at the slow
corner, about 20 ps earlier than in run 8, whose west legs were slow.
Trial 5's flat timing then read -23.1 ps of setup at the AXI4-Stream
outputs, whose budget counts from the mean clock arrival, because the
top's registers now stood later than the lanes' by more than before. The
chain to the top's tap was shortened from nine stages to eight (the
decision gate from the sixth to the fifth, the divider's gate from the
eighth to the seventh), which keeps the top's registers within the lanes'
window. Trial 6 read +12.5 ps of flat setup, with a block skew of 54.0 ps
against 45.1 ps in trial 5 and 74.0 ps in run 8.

5 Port references
=================

The AXI4-Lite ports now count from the ``axi_clk_out`` pin in shift as in
functional mode, since the chip's master is clocked by that pin in both
modes (Kampen-SKT specification, section 6.4). The shift constraints, the
layout's shift hold repair, the flat check and the chip constraints use it
alike. In trial 7 the AXI4-Lite ports' worst hold in shift at the fast
corner reads +43.0 ps, and their functional setup at the slow corner
+165.8 ps.

With the AXI4-Lite ports moved, the flat check's worst hold in shift fell
to the AXI4-Stream outputs, which it timed against the mean arrival over
the whole block::

  u_stream_slice.m_axis_tdata[17] -> m_axis_tdata[17]
    shift, fast   launch 265.2 ps   mean of the block 362.8 ps   hold  -22.3 ps
    func, fast    launch 254.1 ps   mean of the block 332.2 ps   hold   -3.6 ps
    func, slow    launch 435.6 ps   mean of the block 409.7 ps   setup  +6.8 ps

The lanes' registers set that mean, and none of them drives or captures
the AXI4-Stream. It lies 78 ps (func) and 98 ps (shift) after the stream
slice's clock at the fast corner but only 16 ps at the slow corner, so no
delay on these outputs meets both its hold and the functional setup. The
flat check now counts mean-referenced ports from the top's own registers,
as the top's constraints, its sign-off and the views that the chip times
the block by already did. Trial 7's flat figures are given in the
following table (ps).

==================  ==========  ==========  ==========  ==========
Figure              Func slow   Func fast   Shift slow  Shift fast
==================  ==========  ==========  ==========  ==========
Setup, worst        +12.5       +155.6      +4356.6     +4598.2
Hold, worst         +32.9       +13.5       +32.0       +2.5
AXI4-Lite setup     +165.8      +417.5      +5395.9     +5647.6
AXI4-Lite hold      +104.9      +43.0       +104.9      +43.0
Block skew          54.0        58.8        209.5       155.1
==================  ==========  ==========  ==========  ==========

The worst flat hold in shift is now the lane links' inputs into each
lane's ingest registers, +2.5 ps at the fast corner, and the worst flat
setup a path inside lanes 4 and 5, +12.5 ps.

6 Not checked in this run
=========================

No whole sign-off run was made on the trials; the release build of
release 1.1 is the sign-off of this layout. The trials' DRC was judged by
the router alone.
