..
   ----------------------------------------------------------------------------
   r015_release_1_2.rst : the release build of release 1.2
   ----------------------------------------------------------------------------

=============================================
Run 15: the release build of release 1.2
=============================================

Run 15 is the first release build of release 1.2. It ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=8`` once, in a clean clone
of commit d4b247b with an empty build folder. That command synthesizes and
lays out each level, runs the level's own checks and then its whole sign-off
run, the lane first. Every check of the project's own passed with nothing in
the pending list, and the lane says SIGNOFF PASS. The top says SIGNOFF FAIL
on its electrical check, because the test_mode net's slew is over the limit
at four pins. Release 1.2 is therefore not made.

1 Build
=======

The build took 4 h 39 min. Its parts are given in the following table.

=====================================================  ==========
Part                                                   Time
=====================================================  ==========
Lane synthesis, layout and own checks                  11 min
Lane sign-off run                                      1 h 19 min
Top synthesis, layout and own checks                   33 min
Top sign-off run                                       2 h 35 min
=====================================================  ==========

Sign-off ran eight jobs at a time and the layout four threads. Each level
was synthesized once. The layouts repeat run 14's exactly: the layout gates
of both levels give the same figures, and the top's routed netlist is the
same file. The figures of the layout in run 14's record therefore stand for
run 15 (lane ECO +14.4 ps setup and +9.6 ps hold, 110,995 cells; top ECO
+22.5 ps and +12.3 ps, 89,971 cells).

2 Sign-off
==========

The verdicts of both runs read::

  SIGNOFF PASS skt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL skt_top (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's electrical check failed in both modes at the slow corner::

  fail slew/func/SS: 4 pins over; worst load_slew27619/A 0.3664 ns (at most 0.32), load_slew27617/A 0.3662 ns (at most 0.32)

The four pins are the output of ``rebuffer2`` (an INVx1) and the inputs of
the three slew buffers it drives. The inverter is fed from the test_mode
input through its input buffer and one repair buffer (``rebuffer1``). The functional and shift
constraints both hold test_mode and scan_en by case analysis, so the
layout tool's timer gives their nets no slew: its design rule repair passed
the net by, and the layout gate measured no slew at all. With the two ports
freed, the layout tool's timer reads the same four pins at 366.4 ps on the
same database. The mend is in run 16's record.

The main figures are given with release 1.1's (run 11) in the following
table.

===========================  =======================  =======================
Figure                       Run 15                   Run 11 (release 1.1)
===========================  =======================  =======================
Lane setup, func, slow       +17.8 ps                 +15.2 ps
Lane hold, worst corner      +9.4 ps                  +9.8 ps
Top setup, func, slow        +23.0 ps                 +29.1 ps
Top hold, worst corner       +12.2 ps                 +12.8 ps
Lane static drop, VDD, VSS   0.36%, 0.35%             0.39%, 0.37%
Top static drop, VDD, VSS    1.01%, 0.86%             0.87%, 0.86%
Top port skew, core_clk      38.6 ps (limit 34)       27.4 ps
Top slew, worst pin          366 ps (limit 320)       within the limit
Power, lane and top          74.1, 656.6 mW           80.4, 706.2 mW
Lane coverage                99.8%, 99.4%             100%, 99.7%
Top coverage                 99.5%, 98.5%             99.6%, 98.6%
Mutants caught, lane         29 of 30, 17 of 20       29 of 30, 17 of 20
Mutants caught, top          29 of 30, 20 of 20       29 of 30, 19 of 20
===========================  =======================  =======================

The lane's uncovered lines are the sequencer's flush-again branch
(``rtl/skt_frame_seq.sv`` lines 264 and 265, and the else of line 116),
which the top's ports cannot reach (README, section 7.2). The lane's
survivors are lane mutants 8, 97, 110 and 111, each covered by its proof.
The top's survivor is the last-flag inversion of ``flight_match``
(``rtl/skt_decision.sv`` line 294), which the flight parity proof covers.

The DRC of both levels ran its 258 rules with no violation, and the router
left none. The top's worst static drop lies at a clock buffer of the
memories' branch near the die's centre on VDD (496.4, 212.5 um) and at a
trunk buffer in the north strip on VSS. Both runs wrote their figures into ``runs/signoff.csv``, which is
committed with this record. Eight of the lane's figures moved beyond their
tolerance from release 1.1's with the mends, among them the synthesized
cells (100,038 against 95,257) and the power (74.1 against 80.4 mW).

The top's clocks check failed at the slow and typical corners::

  fail port_skew/func/SS/core_clk: 0.038582 ns (at most 0.034), u_stream_slice.in_ready$_SDFF_PP1_/CLK at 0.4111, mean 0.4497; 5 of 67 port registers over
  fail port_skew/func/TT/core_clk: 0.036006 ns (at most 0.034), u_stream_slice.in_ready$_SDFF_PP1_/CLK at 0.318, mean 0.354; 1 of 67 port registers over

The port registers lie on the top's own tap of the clock trunk, and the
mean is pulled late by the decision pipeline's gated tree, which holds
three quarters of the top's registers (section 4).

3 The project's own checks
==========================

The project's own checks ran under ``make signoff`` on the same databases,
each before its level's sign-off run. Their results are given in the
following table.

=================================  ==================================================
Check                              Result
=================================  ==================================================
Floorplan and scan, both levels    pass; chains 5,692 to 5,693 (lane), 3,381 to
                                   3,382 (top)
Layout gate, both levels           pass, both modes at both corners
SLVT share                         lane 4.0%, top 16.1% (limit 28%)
Scan flush of the routed netlists  pass, four chains at each level
Equivalence, routed netlists       both levels proved equivalent to the RTL
Four-state reset check             pass
Flat timing                        pass; func setup +13.2 ps, func hold +10.7 ps,
                                   shift hold +9.6 ps, AXI4-Lite hold +41.7 ps,
                                   block skew 81.6 ps (slow), 85.0 ps (fast), top
                                   skew 58.0 ps (slow)
Clock trunk                        pass; lane pins within 9.4 ps (slow) and 7.3 ps
                                   (fast) in both modes
Idle power                         2.65% typical, 3.48% slow (limit 15%); the bad
                                   cases were refused
=================================  ==================================================

Nothing stood in the pending list of commit d4b247b.

4 Skew within the top's logic
=============================

The top's skew of 58.0 ps at the slow corner (limit 60 ps), up from 47.1 ps
in release 1.1, lies between two groups of registers. A timer session on
run 14's routed databases, which are the same as run 15's, listed the mean
clock arrival at each of the top's registers on core_clk at the slow corner
and traced the clock path of a register of each module. The following table
gives the two groups.

=========================================  =======  ==================  ==================
Registers                                  Flops    Clock path          Arrival (ps)
=========================================  =======  ==================  ==================
Register file's lane copies, lane link     3,429    root mux, trunk,    409.4 to 445
stages, record queue, stream slice                  top's tap, tree
Decision pipeline and arbiter              9,340    root mux, decision  450 to 467.4
                                                    gate, own tree
=========================================  =======  ==================  ==================

The decision pipeline's clock gate sits at the root mux, ahead of the
trunk, and drives a tree of its own, which the tree builder does not balance
against the routed trunk and the tap's tree. The medians of the two groups
lie at about 420 and 460 ps. No path fails because of it, and
the figure is within its limit, so the layout was not changed. A gated tree
balanced to the tap's latency would bring the skew near the tap group's own
spread of about 36 ps.

5 Release runs
==============

The lane's release run (``signoff run signoff/skt_lane.toml --release -j 3
--out build/signoff/skt_lane.release``) was started in the same clone
after the lane's recorded run, beside the top's layout and sign-off, at a
lower priority. It had passed 25 checks, among them drc, ir, bench and
coverage, and had not ended when this record was written; its verdict is
not known. The top's release run was not made, since the
top's recorded run failed.

6 Not checked
=============

Every memory has a typical timing view only, read with a derate, so the
timing, power and IR drop figures are estimates. ``make views`` and the
chip-level timing were not run on this build, which is no release. Run 14
ran the chip-level timing on views of the same layouts.
