..
   ----------------------------------------------------------------------------
   r014_mends.rst : both levels laid out with the mends of release 1.2
   ----------------------------------------------------------------------------

=============================================
Run 14: the layout of the release 1.2 mends
=============================================

Run 14 laid out both levels of the design that mends five faults of release
1.1's RTL, with the routing and ECO stages that repair hold in shift (run 12)
and the views stage that writes shift views and mean clock arrivals (run 13).
It ran ``make test THREADS=4`` in a clean clone of commit e8f7136 with an
empty build folder (the clone's commit held the same tree; merge messages
before it were reworded after the run), then the top's own checks that CI does
not run (flat timing, trunk report, idle power, trunk table), and the lane's
whole sign-off in a second clean clone. The later commits up to the README's
change only the testbench and documents, so the layouts stand for them. The
top's sign-off was not run.

1 RTL changes
=============

The five mends are given in the following table with the testbench case
that fails on release 1.1 and passes on the mended RTL.

==========================================  ==============================  =========================
Fault of release 1.1                        Mend                            Case (run)
==========================================  ==============================  =========================
A lane re-enabled within the pass in        the flush clears the prime      reenable_prime
progress skipped its priming pass           state                           (lane_traffic)
A disable with nothing accumulated gave     every disable, the enable's     idle_flush (lane_traffic)
no flush end-of-sweep record                fall, runs the flush
IRQ_STATUS bit 1 stopped once               a wrapping lost-word count on   dropped_irq
LANE_DROPPED had saturated                  the new lane output stat_lost   (lane_traffic)
Sweeps started late at INT_LEN 23 with      readout queue of 14 items       drain_rate (own run,
eight lanes at full rate                                                    and bench-long)
POWER_SHIFT written at the rate of its      4608-cycle rest between floor   power_shift_rate
pass left a lane-bin 2,052 frames unread    passes                          (bench-long)
==========================================  ==============================  =========================

On release 1.1 the cases fail with, for example::

  BENCH FAIL INT_LEN 23: 24 of 32 sweeps do not start 23 frames after the one before and 30 end after the next was due; lane 0 sweeps start at frames 23 52 80 108, expected 23 46 69 92
  BENCH FAIL record with M = 0: lane 1 bin 161 M 0 S1 355441061 peak 18014 occ 0 lim 1 part 1 kok 0 ovf 0 seeded 0 floor 0 duty 0; the record holds the sums of frames 0 to 2047, M 2048

The queue adds about 1,350 flops to each lane. Synthesis gives the lane
100,038 cells and 22,821 flops (95,257 and 21,476 in release 1.1), and the
top 51,680 cells besides its lanes (50,371).

2 Layout
========

Both levels closed in the layout with the figures of the following table
(ps, slow corner for setup, worst corner for hold).

==========  ========  ===========  ==========  ==========  ===========  ========
Level       Stage     Setup        Hold        Hold shift  Cells        Util.
==========  ========  ===========  ==========  ==========  ===========  ========
skt_lane    place     +1.8         -           -           104,436      67%
skt_lane    eco       +14.4        +9.6        +9.6        110,995      69%
skt_top     place     +45.6        -           -           60,150       76%
skt_top     eco       +22.5        +12.3       +12.3       89,971       77%
==========  ========  ===========  ==========  ==========  ===========  ========

The lane's first layout of this RTL failed the floorplan check's chain
length, which holds each lane chain to the setting of the lane's flow::

  FAIL scan_length: longest chain 5693 flops, shortest 5692, limit 5400

The setting followed release 1.1's flop count (about 21,400 a lane, four
chains of about 5,400). The lane keeps four chains, as the specification
fixes, so its chains now hold about 5,700 flops (57 us a pattern at
100 MHz), and the setting follows the new count (specification, section
6.3). The readout queue's first form also left the lane's RTL-to-netlist
equivalence undecided, since an index past the 14 entries, which only a
start without reset can hold, read an undefined entry in the RTL; the queue
now reads an earlier entry there, and the proof closes.

The project's own checks of the top read as follows.

===================================  ================================  ==============
Check                                Run 14                            Run 11
===================================  ================================  ==============
Flat setup, func, slow               +13.2 ps                          +10.4 ps
Flat hold, func, fast                +10.7 ps                          +13.5 ps
Flat hold, shift, fast               +9.6 ps                           +9.9 ps
Skew within the top's logic          58.0 ps slow (limit 60)           47.1 ps
Skew across the block                85.0 ps fast (limit 120)          77.3 ps
Trunk spread at the lane pins        9.4 ps slow, 7.3 ps fast          11.7, 9.0 ps
axi_clk_out against port flops       17.8 ps slow, 12.1 ps fast        14.4, 9.1 ps
Gate enable slack                    setup +217.5, hold +185.4 ps      +185.7, +187.1
Idle power, all lanes parked         2.65% typical, 3.48% slow         2.71%, 3.53%
SLVT share                           lane 4.0%, top 16.1%              3.9%, 18.1%
Chip-level timing of the views       pass, worst stream output setup   (run 13)
                                     +52.8 ps slow
===================================  ================================  ==============

The top's skew within its own logic rose to 58.0 ps against the limit of
60 ps. Its cause was not traced.

3 Testbench
===========

With the readout queue of 14 items the decisions run failed in its
flight_writes case, whose aiming assumed that one lane's read order
repeats from sweep to sweep::

  BENCH FAIL lane 2 sweeps are not periodic, the aims would miss

The specification fixes when a sweep starts, not the order of reads within
it, so the case now aims each floor write from the records of the sweep in
progress (commit 381c2ab), with all its checks kept and one added.

Sign-off's mutation run of the top then stopped before its first mutant,
because one bench run failed on the RTL as synthesis reads it::

  BENCH FAIL lane 0 flush end-of-sweep while enabled

The minimum-reset test from a random start applies core_rst_n alone, and
the register file keeps its random LANE_ENABLE through it, so lane 0 was
enabled for a few cycles and then disabled by axi_rst_n. Every disable now
flushes, which the interface specification asks for, and the checker did
not expect that record. The checker now accepts one flush record of zero
frames from each lane in that test (commit c2bb562).

4 Results
=========

``make test`` in the clean clone passed 38 of its 43 steps. Every layout,
gate, floorplan, equivalence, early, scan flush, SLVT and chip-timing step
of both levels passed. The model's tests failed for want of Debian's
pytest on the path that ``.ci/run`` sets. The top's bench, coverage and
mutation steps and the lane's bench step failed on the two testbench
faults of section 3. After commits 381c2ab and 8e6bc18 they passed on the
same layouts: the top's bench 24 of 24 items, the lane's 15 of 15, the long
runs, and the top's mutation run 29 of 30 mutants and 20 of 20 in control
logic, its one survivor the last-flag inversion of ``flight_match``
(``rtl/skt_decision.sv`` line 294), which the flight parity proof covers.

The lane's sign-off run (``make signoff-skt_lane THREADS=4
SIGNOFF_THREADS=8`` in the second clone, with the testbench of commit
8378774) took 1 h 22 min after its own checks and said::

  SIGNOFF FAIL skt_lane (not signed off): 27 passed; failed: gatesim, record

Its figures are given in the following table, beside run 11's.

==========================  ===============================  ===============
Check                       Run 14                           Run 11
==========================  ===============================  ===============
slack, setup (func, SS)     +17.8 ps                         +15.2 ps
slack, hold (FF)            +9.4 ps                          +9.8 ps
ir                          0.363% VDD, 0.345% VSS           0.39%, 0.37%
power (workload, TT)        74.1 mW                          80.4 mW
coverage                    99.8% lines, 99.4% branches      100%, 99.7%
mutants                     29 of 30, 17 of 20               29 of 30, 17/20
drc, lvs, crossings, equiv  pass                             pass
gatesim                     fail, then pass with 8e6bc18     pass
record                      fail (8 figures moved)           written
==========================  ===============================  ===============

Gatesim failed in the random-start run on both netlists with the testbench
fault of section 3::

  fail synth/test=random_start_alone,...: fails from ones: BENCH FAIL lane 0 flush end-of-sweep while enabled

The record check compares with ``runs/signoff.csv``, which holds release
1.1's figures; eight moved beyond their tolerance with the mends, among
them the synthesized cells (100,038 against 95,257), the power (74.1
against 80.45 mW) and the timed endpoints. The release build writes them
again. The survivors are lane mutants 8, 97, 110 and 111, those of run 11,
each covered by its proof. The uncovered lines are the sequencer's
flush-again branch (``rtl/skt_frame_seq.sv`` lines 264 and 265), which no
run reaches.

With the testbench of commit 8e6bc18, sign-off's mutation check of the lane
alone (``signoff run signoff/skt_lane.toml --only mutants``) caught 29 of 30
and 17 of 20 again, with the same survivors. A gatesim check of the lane alone
with the testbench of commit 8e6bc18 (``signoff run signoff/skt_lane.toml
--only gatesim``) then passed 20 of 20 items on both netlists.

5 Not run
=========

The top's sign-off and the release build of release 1.2 were not run. The
figures of sections 2 and 4 come from the layout, the project's checks and
the lane's sign-off, and every timing, power and IR figure rests on the
memories' typical views and is an estimate.
