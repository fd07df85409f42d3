..
   ----------------------------------------------------------------------------
   r016_test_port_slew.rst : design rule repair of the test ports' nets
   ----------------------------------------------------------------------------

=============================================
Run 16: slew of the test ports' nets
=============================================

Run 15's top failed sign-off's electrical check on the slew of the test_mode
net (run 15's record, section 2). Both modes hold test_mode and scan_en by
case analysis, so the layout tool's timer gives their nets no slew, and
repair_design and the layout gate passed them by. Commit e019acc mends both.

1 Changes
=========

The ECO stage frees test_mode and scan_en for its design rule repair on the
extracted wires and holds them again before the timing repair. The layout
gate counts slew and capacitance violators on the routed database with the
two ports free, at both corners, as items ``slew_violations`` and
``capacitance_violations`` under sign-off's electrical check in the pending
list. The gate's bad case now carries a slew count, which the gate refuses
without a row and passes with one.

On run 15's databases the new gate fails as it should::

  slew_violations                            4  FAIL
  FAIL slew_violations: 4, and no pending row under electrical

2 Layout
========

Run 16 ran ``make layout-skt_top THREADS=4`` at commit e019acc in a scratch
clone whose build folder held a copy of run 15's databases, so each stage
ran again only where its inputs had changed. The lane's ECO stage found one
slew violation with the test ports free, inserted two buffers and resized
one cell. The lane's views changed with it, so the top was placed and routed
again from its floorplan on. The top's ECO stage inserted 29 buffers and
resized 10 cells in its design rule repair. Both layout gates pass with no
slew or capacitance violation. The figures are given in the following table
(ps, slow corner for setup, worst corner for hold).

==========  ========  ===========  ==========  ===========  ========
Level       Stage     Setup        Hold        Cells        Util.
==========  ========  ===========  ==========  ===========  ========
skt_lane    eco       +14.4        +9.6        110,997      69%
skt_top     place     +51.4        -           58,732       76%
skt_top     eco       +14.4        +12.5       89,051       77%
==========  ========  ===========  ==========  ===========  ========

The top's layout gate reads +14.3 ps setup and +12.5 ps hold in both modes,
against run 15's +22.5 and +12.3 ps. The router left no violation at either
level. The layout steps of the continuous-integration suite were run on
these databases and pass: the chip-level timing and its bad case, the
top's early check, the SLVT share (lane 4.0%, top 16.1%), the floorplan and
scan checks, the scan flush and the equivalence of both levels' routed
netlists.

3 Sign-off
==========

Sign-off's electrical and slack checks of the top (``signoff run
signoff/skt_top.toml --only electrical,slack``) pass on run 16's top::

  PASS  electrical   13 of 13 items passed, 1682 s
  PASS  slack        39 of 39 items passed, 1683 s
  figures: period_ns=0.68 setup_slack_ns=0.023839 hold_slack_ns=0.012536

The same two checks of the lane pass too, with +17.8 ps setup and +9.4 ps
hold, as in run 15.

Sign-off's clocks check was started on run 16's top but had not ended when
this record was written, so its port skew is not known. The mend does not
change how the clock tree is built, and run 16's top keeps the decision
pipeline's gated tree apart from the top's tap as run 15's did, so the port
skew is likely to miss as it did in run 15.

4 Not checked
=============

Run 16 is no release build. Its layouts were not made from a clean clone,
and only sign-off's electrical and slack checks ended on them.
The project's flat timing, trunk report and idle power were not run on
them.
