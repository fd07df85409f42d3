..
   ----------------------------------------------------------------------------
   r001_first_synthesis.rst : cell counts at the first synthesis
   ----------------------------------------------------------------------------

=====================================
Run 1: first synthesis of both levels
=====================================

Both levels were synthesized at full size from the first complete RTL, at
680 ps with the slow-corner RVT and LVT libraries, the lane with its eight
memories as black boxes and the top with the eight lanes as black boxes.

The counts are given in the following table.

==========  ==========  ========  ===============  =================
Level       Cells       Flops     Planned cells    Estimate (ps)
==========  ==========  ========  ===============  =================
skt_lane    83,513      17,736    39,000           -165
skt_top     140,247     35,775    28,000           -303
==========  ==========  ========  ===============  =================

In the lane the FFT took 43,100 cells, the ingest FIFO 15,100 and the power
unit 8,600. The FFT's delay lines of stages 3 to 8 and the pipeline registers
of its six multipliers make up most of its 8,400 flops, and the 32-word FIFO
another 4,300.

2 Sizing parameter
==================

The specification asks for ``FFT_PATHS`` to be set within 1 to 2 to come
nearest to 39,000 cells a lane. With one path the lane would lose about two
fifths of its cells (about 51,000), which is nearer. One path, however,
takes 256 core cycles a transform, and the requirements demand one 256-point
transform every 128 core cycles; the specification's testbench goal caps the
transform time at 128 cycles as well. ``FFT_PATHS`` therefore stays at 2,
and the lane is about 2.2 times its estimate. The sign-off tool accepts a
synthesized netlist of up to 1.5 times the planned 78,000 cells.

3 Top level
===========

The top's 140,000 cells came from the decision pipeline: exact products of
up to 97 bits, built as slices with registered adder trees. The kurtosis test
was changed to scale the sums first (specification, section 2.7), and the
products were rebuilt as two-stage split multiplies. Run 2 gave 35,589 cells
and 7,974 flops for the top without its lanes.

The estimate of run 2 misses by 167 ps because two kinds of path at the lane
black boxes (lane scan outputs and ingest ports) cannot be met without the
lane's timing views, and the synthesis tool then relaxes the whole clock.
Without those paths the top's own logic missed by 42 ps.
