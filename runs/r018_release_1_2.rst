..
   ----------------------------------------------------------------------------
   r018_release_1_2.rst : the release build of release 1.2
   ----------------------------------------------------------------------------

=============================================
Run 18: the release build of release 1.2
=============================================

Run 18 is the release build of release 1.2. It ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=8`` once, in a clean clone
of commit 0126af3 with an empty build folder, from 10:14 to 14:30 UTC on
28 December 2026. That command synthesizes and lays out each level, runs
the level's own checks and then its whole sign-off run, the lane first.
Every check of the project's own passed with nothing in the pending list,
and both levels say SIGNOFF PASS.

Commit 0126af3 holds, beyond run 15's commit d4b247b, the ECO stage's
design rule repair with the test ports free (e019acc, run 16), the
register file's mend after a core reset (da649bc: the core takes nothing
from the register file until the register file has answered the core's
reset notice), the decision gate on the third stage of the top's trunk
chain (run 17) and the testbench cases that go with them.

1 Build
=======

The build took 4 h 16 min. Its parts are given in the following table.
Other jobs ran on the machine beside the lane's sign-off run, which made it
slower than in run 15.

=====================================================  ==========
Part                                                   Time
=====================================================  ==========
Lane synthesis, layout and own checks                  11 min
Lane sign-off run                                      1 h 31 min
Top synthesis, layout and own checks                   36 min
Top sign-off run                                       1 h 58 min
=====================================================  ==========

Each level was synthesized once. The layout figures are given in the
following table (ps; setup at the slow corner, hold the worst of both
corners and both modes; the ECO rows are the layout gates' figures).

==========  ========  ===========  ==========  ===========  ========
Level       Stage     Setup        Hold        Area (um2)   Util.
==========  ========  ===========  ==========  ===========  ========
skt_lane    place     +1.8         -           18,719       67%
skt_lane    eco       +14.4        +9.6        19,366       69%
skt_top     place     +41.8        -           246,367      76%
skt_top     eco       +16.4        +8.6        248,674      77%
==========  ========  ===========  ==========  ===========  ========

Both layout gates pass with no slew, capacitance or router violation. The
SLVT share is 4.0% in the lane and 11.5% at the top (limit 28%).

2 Sign-off
==========

The verdicts of both runs read::

  SIGNOFF PASS skt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS skt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are given with run 15's in the following table.

===========================  =======================  =======================
Figure                       Run 18                   Run 15
===========================  =======================  =======================
Lane setup, func, slow       +17.8 ps                 +17.8 ps
Lane hold, worst corner      +9.4 ps                  +9.4 ps
Top setup, func, slow        +1.7 ps                  +23.0 ps
Top hold, worst corner       +12.5 ps                 +12.2 ps
Lane static drop, VDD, VSS   0.36%, 0.35%             0.36%, 0.35%
Top static drop, VDD, VSS    0.96%, 1.00%             1.01%, 0.86%
Top port skew, core_clk      23.8 ps (limit 34)       38.6 ps
Top slew, worst pin          within the limit         366 ps (limit 320)
Power, lane and top          74.1, 656.1 mW           74.1, 656.6 mW
Lane coverage                99.8%, 99.4%             99.8%, 99.4%
Top coverage                 99.5%, 98.5%             99.5%, 98.5%
Mutants caught, lane         29 of 30, 17 of 20       29 of 30, 17 of 20
Mutants caught, top          29 of 30, 19 of 20       29 of 30, 20 of 20
===========================  =======================  =======================

The top's worst setup path runs from the ``m_axis_tready`` input, whose
budget counts from the mean clock arrival at the top's registers, to a
stream slice register (``u_stream_slice.m_axis_tdata[14]``)::

  Startpoint: m_axis_tready (input port clocked by core_clk)
  Endpoint: u_stream_slice.m_axis_tdata[14]$_DFFE_PP_
                                          1.0495   data required time
                                         -1.0478   data arrival time
                                          0.0017   slack (MET)

With the decision gate two trunk stages earlier, the mean arrival fell
from 449.7 ps to 413.2 ps at the slow corner, and the stream slice's
registers now lie after it (the latest at 437.0 ps), so the port's budget
is shorter than in run 15. The layout gate read +16.4 ps and the flat
timing +4.9 ps on this path group; sign-off's margin of 1.7 ps is the
smallest of the release.

The top's mutation run left two survivors: the last-flag inversion of
``flight_match`` (``rtl/skt_decision.sv`` line 294), which ``make
flight-parity`` covers, and lane 3's power delay line never reset
(``rtl/skt_power.sv`` line 49), which ``make power-reset-proof`` covers in
functional mode (README, section 7). The lane's survivors are covered by
their proofs as in run 15. The lane's uncovered lines are the sequencer's
flush-again branch, which the top's ports cannot reach (README, section
7.2).

The top's worst static drop lies at the trunk buffer ``clock_trunk_2`` on
both rails. Both runs wrote their figures into ``runs/signoff.csv``, which
is committed with this record, and the build regenerated the trunk table.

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
SLVT share                         lane 4.0%, top 11.5% (limit 28%)
Scan flush of the routed netlists  pass, four chains at each level
Equivalence, routed netlists       both levels proved equivalent to the RTL
Four-state reset check             pass
Flat timing                        pass; func setup +4.9 ps, func hold +10.7 ps,
                                   block skew 92.7 ps (slow), 91.0 ps (fast), top
                                   skew 41.5 ps (slow), lanes 23.2 to 25.9 ps
Clock trunk                        pass; lane pins within 7.9 ps (slow) and 6.4 ps
                                   (fast), latest pin 282.8 ps (slow)
Idle power                         2.65% typical, 3.42% slow (limit 15%); the bad
                                   cases were refused
=================================  ==================================================

Nothing stood in the pending list of commit 0126af3.

After the build, ``make views`` gathered the hand-off views of both levels
into the build folder, and ``make chip-timing`` timed the top's views under
the hand-off constraints in the same clone. It passed: at the slow corner,
AXI4-Lite inputs +215.4 ps setup and +103.1 ps hold, AXI4-Lite outputs
+289.6 ps and +106.6 ps, the stream input +37.5 ps and +106.5 ps and the
stream outputs +126.9 ps and +134.2 ps, with no pin untimed.

4 Not run
=========

``signoff run --release`` was run at neither level: the lane's took more
than three hours on run 15's build and did not fit after this build.
Every memory has a typical timing view only, read with a derate, so the
timing, power and IR drop figures are estimates.
