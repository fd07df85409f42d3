..
   ----------------------------------------------------------------------------
   r003_top_route.rst : first routed top level
   ----------------------------------------------------------------------------

=====================================
Run 3: top level to a merged GDS
=====================================

The top was taken through the flow to a routed database and a GDS merged
with the lane's, with the routed lane of run 2 as its hardened block (LEF,
slow and fast Liberty views, GDS). A first placement before the RTL's timing
fixes had read -245 ps inside the decision pipeline and -272 ps on the far
lanes' readout, and the first trunk, on M5 estimates with small repeaters
every 60 um, reached the lane clock pins at 540 ps against 330.

The stages gave the following figures, with the lane views loaded.

==============  =======  ======  ====================  ===============  ========
Stage           Time     Util.   WNS / TNS setup       WNS / TNS hold   Cells
==============  =======  ======  ====================  ===============  ========
floorplan       6 s      -       -                     -                -
place           71 s     76%     -214.9 / -25,968      -23.2 / -6,332   56,460
cts             50 s     76%     -274.6 / -115,799     +1.8 / 0         62,142
global route    -        77%     -356.3 / -243,218     -6.0 / -14       75,809
detailed route  5.4 min  77%     -255.0 / -92,960      -5.1 / -5.3      75,809
==============  =======  ======  ====================  ===============  ========

Slacks are in ps and the placement row is with ideal clocks. Global routing
had no overflow; detailed routing left one marker, an M1 corner spacing at
one AOI221x1, that four passes with other seeds did not clear.

1 Trunk
=======

The trunk was rebuilt three times; the routed arrivals at the sixteen lane
clock pins at the slow corner were as follows.

========================================================  ===============  ======  ===
Trunk                                                     Arrival (ps)     Spread  DRC
========================================================  ===============  ======  ===
one root buffer driving both halves, single width         326.8 to 351.8   24.9    0
wires five times wider                                    263.6 to 290.9   27.3    12
double spacing on M6 and M7, east and west root buffers   290.5 to 307.3   16.7    1
========================================================  ===============  ======  ===

The wide wires broke the kit's rule that M6 and M7 shapes be rectangles
where they narrow at cell pins, so the last form keeps the normal width
with double spacing. At the fast corner the pins see 209.1 to 222.4 ps.
Top flops see 379 to 474 ps and axi_clk flops 400 to 412 ps at the slow
corner. axi_clk_out arrives 10.7 ps after the mean of the register file's
94 port flops (6.5 ps at the fast corner), within the 30 ps allowed.

2 Changes found necessary
=========================

* With the planned 20 um north strip global routing failed: the lanes block
  M1 to M6, so every east-west wire runs in the strips. 16 um of routing
  room was added, which makes the die 963.6 by 337.2 um (aspect 2.86).
* Macros placed without snapping to tracks left 3,178 macro pins off their
  tracks and stopped detailed routing; they are now placed on the tracks.
* The top's own output buffer on axi_clk_out was removed, and the
  forwarding buffer was given a leaf buffer copied from the port flops'
  leaf.

3 Open
======

The worst setup paths are register-file accesses from axi_clk into the
decision pipeline and arbiter (-255 ps), configuration pins of the far lanes
driven across up to 430 um in one cycle into 100 to 150 ps of setup in the
lane views (-224 ps), and core_rst_n's bound to the lanes (-52 ps). The
lane's views give core_clk_gated no clock and no arcs, and core_clk_free a
minimum period of 687 ps. Sign-off was not run on this database.
