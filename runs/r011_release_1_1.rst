..
   ----------------------------------------------------------------------------
   r011_release_1_1.rst : second release build of release 1.1
   ----------------------------------------------------------------------------

=============================================
Run 11: the release build of release 1.1
=============================================

Run 11 is the second release build of release 1.1: one ``make signoff
SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=8`` in a clean clone of
commit c5b94bb with an empty build folder. The clone stayed at that commit
for the whole build. The RTL is that of release 1.0. Since run 10 the top
takes its parasitics from OpenROAD's extractor, as sign-off does, its ECO
stage repairs again on the routed wires while a miss remains, and the
lanes' ingest link counts from the lane's clock pin in shift.
Both levels say SIGNOFF PASS, and every check of the project's own passes
with nothing in the pending list.

1 Build
=======

The build's first start, with ``SIGNOFF_FLAGS="--record --release"``, ran
the lane's synthesis, layout and own checks and then stopped at the lane's
sign-off run, which refuses the two flags together::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The build folder was emptied and the build started again with
``--record`` alone, in the same clone at the same commit. That second start
is run 11. It took 5 h 5 min: the lane's synthesis, layout and own
checks 9 minutes, the lane's sign-off run 1 h 48 min, the top's synthesis,
layout and own checks 30 minutes, and the top's sign-off run 2 h 38 min.
Sign-off ran eight jobs at a time and the layout four threads.

Each level was synthesized once. The build's log holds one synthesis
command for each level, the lane's at its second line and the top's after
the lane's sign-off run.

2 Changes since run 10
======================

Run 10's top missed setup in sign-off by 4.4 ps because the layout tool's
extractor gave the trunk's long M6 legs less delay than sign-off's
extractor does. The top's ECO stage, final reports, timing views, layout
gate and flat extraction now read OpenROAD's parasitics (commit bcb1a73),
and the ECO stage repairs once more on the extracted wires while a miss
remains (commit 703bf29). Run 10's record gives the cause in full.

With those parasitics the lanes' scan clock arrives about 25 ps later
against the top's own registers, and the flat check read hold -18.4 ps in
shift at the fast corner from ``lane_data0[61]`` into lane 0's ingest
register. Inside the lane the link counted from the lane's mean scan_clk
arrival, but the ingest registers sit behind the ingest clock mux, about
270 ps after the lane's clock pin, while the top launches the link at its
own mean, about 70 ps after the lane pins. The lane's shift constraints now
count ``lane_data`` and ``lane_valid`` from the clock pin, as the
functional constraints do from ``lane_clk`` (commit 06463ae), and the
lane's sign-off configuration holds the link to the pin in shift too. The
lane's shift hold repair then takes the whole requirement of its ingest
registers itself, with 1,207 more hold buffers (5,452 in all). The
specification's port timing section gives the rule.

The path before and after, from the flat timing of both routed levels in
shift at the fast corner::

  before (run 10's databases, top repaired as in run 11)
    lane_data0[61] -> u_lane0/u_fifo.in_data[61]
    launch 284.4 ps (mean of the top), arrival 480.2 ps
    capture clock 482.6 ps, plus 8 ps uncertainty and 8.1 ps hold    -18.4 ps
  run 11
    the same path: arrival 631.3 ps through 19 hold buffers in the lane   +143.1 ps
    worst link path of the block                                          +126.0 ps

The worst hold of the flat timing in shift is now +9.9 ps, from one scan
flop to the next inside a lane's FFT. The links' functional setup is not
at risk, since they take 1,900 ps of the 4,069 ps lane_clk period at most.
The lane path's figures come from a flat timing session on a rebuild of the
same two commits with the same results (section 3), with a report of that
path added; the run's own flat check reports only the worst paths.

3 Figures of the layout
=======================

Slacks are the layout's own setup and hold at the slow and fast corners in
ps; the placement rows are with ideal clocks. TNS is in ns.

==========  ============  ===============  ==============  ========  =====
Level       Stage         WNS / TNS        Hold            Cells     Util.
==========  ============  ===============  ==============  ========  =====
skt_lane    place         +11.1 / 0.0      -31.7 (ideal)   98,557    63%
skt_lane    cts           +7.1 / 0.0       +6.8            101,719   64%
skt_lane    global route  -1.3 / -0.001    +9.7            104,312   65%
skt_lane    eco           +7.4 / 0.0       +9.9            104,340   65%
skt_top     place         +50.6 / 0.0      -6.0 (ideal)    58,424    76%
skt_top     cts           +19.8 / 0.0      +10.1           64,513    77%
skt_top     global route  -0.0 / -0.000    +10.5           86,497    77%
skt_top     eco           +16.6 / 0.0      +12.8           87,665    77%
==========  ============  ===============  ==============  ========  =====

The lane's placement and tree repeat run 10's. From its shift stage on it
differs by the new link budget: 5,452 hold buffers against 4,245, and
119 um2 more area. The top reads the lane's new timing views and is placed
afresh. Its ECO stage started at +9.3 ps setup and +7.4 ps hold on OpenROAD's
parasitics and ended after one repair round at +16.6 and +12.8 ps. The same layouts were built
once before the release commit from the same inputs with eight threads and
gave the same figures at every stage.

4 Clock trunk
=============

The trunk report of the routed top now reads the top's parasitics from
OpenROAD's extractor, as sign-off does. The lane pins' spread is given in
the following table (ps), against the specification's 25 ps.

===================================  ==========  ==========  ==========  ==========
Figure                               Func slow   Func fast   Shift slow  Shift fast
===================================  ==========  ==========  ==========  ==========
Lane pins' spread, run 11            11.7        9.0         11.7        8.9
Run 10, layout tool's extractor      6.1         3.9         6.1         3.9
Run 10, sign-off's parasitics        9.4         6.7         9.4         6.7
===================================  ==========  ==========  ==========  ==========

The latest lane pin arrives at 285.8 ps at the slow corner (limit 330 ps),
and ``axi_clk_out`` lies within 14.4 ps of the register file's port flops
(limit 30 ps). No trunk net has a wire on M7, and each leg's wire by layer
equals run 10's within 0.1 um, each within 2.6 um of its mirror image.
The west lanes' gate inputs arrive 4.8 to 7.5 ps after the east lanes', 2.8
ps more than with run 10's layout read on the same parasitics. The wires do
not explain it; the loads near the two halves were not compared.

5 Sign-off
==========

The lane's whole run says SIGNOFF PASS: 28 checks pass, and frozen,
antenna, rebuilt, levels, faults and record have nothing to judge (the
record was written). The top's whole run says SIGNOFF PASS: 29 checks pass,
its levels check reading the lane's run, and frozen, antenna, rebuilt,
faults and record have nothing to judge::

  SIGNOFF PASS skt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS skt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are given with run 10's and release 1.0's in the
following table.

===========================  ===================  ===================  ===================
Figure                       Run 11               Run 10               Run 8 (release 1.0)
===========================  ===================  ===================  ===================
Lane setup, func, slow       +15.2 ps             +16.4 ps             +16.4 ps
Lane hold, worst corner      +9.8 ps              +9.8 ps              +9.8 ps
Top setup, func, slow        +29.1 ps             -4.4 ps              +11.1 ps
Top hold, worst corner       +12.8 ps             +9.8 ps              +12.6 ps
Top static drop, VDD, VSS    0.87%, 0.86%         0.89%, 1.05%         0.84%, 0.85%
Top port skew, core_clk      27.4 ps (limit 34)   32.4 ps              30.0 ps
Power, lane and top          80.4, 706.2 mW       80.4, 705.8 mW       80.4, 705.9 mW
Top coverage                 99.6%, 98.6%         99.6%, 98.6%         99.6%, 98.6%
Mutants caught, top          29 of 30, 19 of 20   29 of 30, 19 of 20   28 of 30, 18 of 20
===========================  ===================  ===================  ===================

The top's DRC ran its 258 rules on 660 of the die's 3,298 windows, a draw
that another seed would change, with no violation. The memories, which have
no layout, were taken as their LEF pins, and 318,848 markers in 16 rules
that stock blocks break too were not judged. The lane's DRC ran on 60 of
its 300 windows. The router
left no violation. The run's figures were written into ``runs/signoff.csv``
and committed with this record.

6 The project's own checks
==========================

The project's own checks ran under ``make signoff`` on the same databases,
each before its level's sign-off run. Their results are given in the
following table.

=================================  ==================================================
Check                              Result
=================================  ==================================================
Floorplan and scan, both levels    pass; chains 5,357 to 5,358 (lane), 3,362 to
                                   3,363 (top)
Layout gate, both levels           pass
SLVT share                         lane 3.9%, top 18.1% (limit 28%)
Scan flush of the routed netlists  pass, four chains at each level
Equivalence, routed netlists       both levels proved equivalent to the RTL
Four-state reset check             pass
Flat timing                        pass; func setup +10.4 ps, func hold +13.5 ps,
                                   shift hold +9.9 ps, AXI4-Lite hold +46.3 ps,
                                   block skew 70.9 ps (slow), 77.3 ps (fast), top
                                   skew 47.1 ps (slow)
Clock trunk                        pass; lane pins within 11.7 ps (slow) and 9.0 ps
                                   (fast) in both modes
Idle power                         2.71% typical, 3.53% slow (limit 15%); the bad
                                   cases were refused
=================================  ==================================================

Nothing stood in the pending list of commit c5b94bb.

7 Mutant survivors
==================

The lane's mutation run drew the same mutants as run 10 on the same RTL
and caught 29 of 30 and 17 of 20, leaving 8, 97, 110 and 111. The top's run caught 29 of 30 and 19 of 20,
leaving 12 and 109, as in run 10.

Every survivor now has a property proof in CI with a planted fault, run
beside the build on the same RTL: lane 8 and 110 by ``make busy-proof``,
lane 97 by ``make fft-switch-proof`` (about 8 minutes), lane 111 by ``make
fft-tag-proof``, top 12 by ``make flight-parity``, and top 109 by ``make
power-reset-proof``, which holds in functional mode under the interface
specification's core reset rule. These proofs were merged after commit
c5b94bb and are not part of its build. README section 7 gives the fate of
each survivor and the limits of each proof.

For top 109 in test mode, where the interface specification gives no
minimum core reset length, short core resets of one to four scan_clk edges
taken wholly in test mode were simulated at 2,430 timings against a lane
with only lane 3's power unit mutated, and gave the same STATUS reads as
the design. On scan_clk the ingest FIFO never gathers a kept frame, so no
stale bin reaches an accumulator that survives the initialization pass.
Only the STATUS parked bits were compared. A case that raises
``test_mode`` and ``core_rst_n`` together while lane 3 runs a sweep kills
the mutant, but the interface specification holds ``test_mode`` static,
so that stimulus is not legal and the case is not in the bench. Neither
the simulations nor that case are part of the repository.

8 Not checked
=============

``signoff run --release`` was run on neither level: sign-off refused it
together with ``--record`` (section 1), and the two release runs, about two
hours for the lane and three for the top, one at a time, did not fit after
the build. They read the record that run 11 wrote into ``runs/signoff.csv``
and are still to be made on commit c5b94bb.

The cause of the trunk's larger west-east difference (section 4) was not
traced. The lane link path of section 2 was read on a rebuild of the same
commits rather than on run 11's own databases, whose flat check reports
only the worst paths.
