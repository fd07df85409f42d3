..
   ----------------------------------------------------------------------------
   integration.rst : notes for the chip integration team
   ----------------------------------------------------------------------------

=====================================
Kampen-SKT integration notes
=====================================

1 Block summary
===============

Kampen-SKT is a hard macro with eight lane partitions under one top level. It
takes eight JESD204C sample streams on their own link clocks, a 1.47 GHz core
clock from the chip PLL and an AXI4-Lite control port, and delivers occupancy
records on a 64-bit AXI4-Stream to the chip's DMA. Ports and registers are
given in the interface specification.

2 Clocks
========

core_clk must be present whenever any other part of the block is used,
because the AXI4-Lite clock is derived from it. The block divides core_clk by
two at its clock root and forwards the result on ``axi_clk_out``. The chip's
AXI4-Lite master must be clocked from ``axi_clk_out``; the port budgets of the
AXI4-Lite signals (650 ps in and out) count from that pin. ``axi_clk_out``
has a 25% duty cycle, since it is made by a clock gate that passes every
second core_clk pulse.

Each ``lane_clkN`` comes from the receiver that drives ``lane_dataN``, and the
lane budgets (1.8 ns input delay) count from the lane clock pin. The lane
clocks are asynchronous to core_clk and to each other, and may stop while
their lane is disabled.

scan_clk is used only in scan shift (``test_mode`` and ``scan_en`` both 1).
``test_mode`` is static in each mode and must be 0 in functional operation.

3 Reset sequence
================

The following order brings the block up.

1. Start core_clk and the lane clocks, assert all resets.
2. Release ``core_rst_n`` after at least 16 core_clk cycles. axi_clk starts
   within three core cycles of the release.
3. Release ``axi_rst_n``. AXI4-Lite transfers may begin in the next axi_clk
   cycle.
4. Release ``lane_rst_nN`` for each lane that has a receiver.
5. Write the window of each lane (optional; the window is rectangular after a
   core reset), thresholds and limits, then enable lanes in LANE_ENABLE.

The initialization of the floor and limit memories runs for about 2,100 core
cycles after step 2. Register accesses to those memories issued during that
time are held without a response until it ends, and other registers answer at
once. AXI4-Lite traffic must not start while ``core_rst_n`` is asserted,
because axi_clk is stopped then and no transfer can complete.

4 Data interfaces
=================

The lane inputs have no backpressure. A lane accepts a word in every
lane_clk cycle with ``lane_validN`` high while it is enabled, and a gap in
``lane_validN`` restarts the lane's frame sequence with 256 new samples.

The AXI4-Stream output never stalls the block. When the 256-record queue is
full, records are dropped whole and counted; the count is readable in
DROPPED_RECORDS and appears in the next end-of-sweep record that is queued.
The decision pipeline can queue one record (two beats) every second core
cycle, so when every bin is reported the DMA must accept a beat in every
cycle. The queue and the port's register slice absorb a stall of up to 257
records.

5 Physical
==========

The block uses M1 to M7. One third of the M7 tracks are kept free in even
vertical bands for the chip's buses crossing the block. Ingest pins are on
the south edge under their lanes, all other pins on the north edge, with
core_clk near the centre. The static IR drop limit of 3% per rail is shared
as 1.0% inside a lane partition and 2.0% at the top, so the chip grid must
hold its own drop to the block's supply pins within the chip's budget.

6 Test
======

The block has 36 scan chains (four per lane and four at the top), all
shifted by scan_clk with ``test_mode`` and ``scan_en`` at 1. Every clock gate
is held open in that mode. The reset synchronizers and the clock divider's
toggle flop are not on the chains.
