..
   ----------------------------------------------------------------------------
   r010_release_1_1.rst : release build of release 1.1
   ----------------------------------------------------------------------------

=============================================
Run 10: the release build of release 1.1
=============================================

Run 10 is the release build of release 1.1, the layout of run 9's seventh
trial: one ``make signoff SIGNOFF_FLAGS=--record THREADS=4
SIGNOFF_THREADS=8`` in a clean clone of commit 3946ab0 with an empty build
folder. The clone stayed at that commit for the whole build. The RTL is
that of release 1.0; the changes since then are the routed trunk, the
AXI4-Lite ports' reference in shift, the flat check's mean arrival, the
new testbench cases and the top's synthesis waiting for the lane's views.
The lane's sign-off says SIGNOFF PASS and every check of the project's own
passes, but the top's sign-off says SIGNOFF FAIL on one setup path, so
release 1.1 was not released from this build.

1 Build
=======

The build took 4 hours 20 minutes. The lane's synthesis, layout and own
checks took 12 minutes, the lane's sign-off run 94 minutes, the top's
synthesis, layout and own checks 22 minutes, and the top's sign-off run 2
hours 17 minutes. Sign-off ran eight jobs at a time, where release 1.0's
build ran four.

Each level was synthesized once. The build's log holds exactly one
synthesis command for each level, the lane's at its second line and the
top's after the lane's sign-off run, and none in the top's own checks.

The top's synthesis now depends on the lane's Liberty view as a target, so
its content stamp includes the lane's views from the first synthesis on.

2 Figures of the layout
=======================

Slacks are the layout's own setup and hold at the slow and fast corners in
ps; the placement rows are with ideal clocks. TNS is in ns. The lane
repeats run 8's layout exactly.

==========  ============  ===============  ==============  ========  =====
Level       Stage         WNS / TNS        Hold            Cells     Util.
==========  ============  ===============  ==============  ========  =====
skt_lane    place         +11.1 / 0.0      -31.7 (ideal)   98,557    63%
skt_lane    cts           +7.1 / 0.0       +6.8            101,719   64%
skt_lane    global route  -3.3 / -0.01     +10.2           103,103   65%
skt_lane    eco           +5.6 / 0.0       +10.1           103,133   65%
skt_top     place         +26.6 / 0.0      -5.9 (ideal)    59,082    76%
skt_top     cts           +5.1 / 0.0       +10.0           65,080    77%
skt_top     global route  -0.7 / -0.001    -0.6            86,188    77%
skt_top     eco           +18.1 / 0.0      +12.7           86,936    77%
==========  ============  ===============  ==============  ========  =====

The top's figures equal those of run 9's seventh trial. The top holds
3,196 fewer cells after the ECO than in run 8.

3 Clock trunk
=============

The trunk report of the routed top gives the lane pins' spread in the
following table (ps), against the specification's 25 ps.

==================  ==========  ==========  ==========  ==========
Figure              Func slow   Func fast   Shift slow  Shift fast
==================  ==========  ==========  ==========  ==========
Lane pins' spread   6.1         3.9         6.1         3.9
Run 8               35.8        29.7        35.8        29.7
==================  ==========  ==========  ==========  ==========

The latest lane pin arrives at 257.7 ps at the slow corner (limit 330 ps),
and ``axi_clk_out`` lies within 15.7 ps of the register file's port flops
(limit 30 ps). No trunk net has a wire on M7. Each half of the trunk and
each leg is within 2.6 um of its mirror image::

  west half                           131.0 um   mirror    128.4 um
  lanes 0 to 3, leg 1                 132.7 um   mirror    131.8 um
  tap of lanes 0 and 1                116.1 um   mirror    115.9 um
  tap of lanes 2 and 3                116.1 um   mirror    115.8 um
  lane 0 free pin                       5.6 um   mirror      6.1 um

4 Shift port hold
=================

In run 8 the flat check timed the AXI4-Lite outputs in shift against the
mean scan_clk arrival of the whole block. In run 10 they count from the
``axi_clk_out`` pin, as in functional mode, in the shift constraints, the
layout's shift hold repair, the flat check and the chip constraints. The
worst AXI4-Lite hold path in shift at the fast corner is given below with
run 8's::

  run 8   u_regfile.s_axil_rdata[17] -> s_axil_rdata[17]
          launch 257 ps, reference: mean arrival of the block 379.7 ps
          hold -22.0 ps
  run 10  u_regfile.s_axil_bresp[0] -> s_axil_bresp[0]
          launch 275.1 ps, arrival 340.2 ps, reference: axi_clk_out
          322.0 ps less 32.8 ps of common path, plus 8 ps of uncertainty
          hold +43.0 ps

The AXI4-Lite ports' functional setup at the slow corner is +165.8 ps, and
the worst flat hold in shift is now +2.5 ps, at the lanes' data inputs.

5 Sign-off
==========

The lane's whole run says SIGNOFF PASS: 28 checks pass, and frozen,
antenna, rebuilt, levels, faults and record have nothing to judge (the
record was written). Its figures equal release 1.0's: setup +16.4 ps, hold
+9.8 ps, power 80.4 mW, static drop 0.39% and 0.37%.

The top's whole run says SIGNOFF FAIL: 28 checks pass and slack fails on
one endpoint of 28,559::

  FAIL  slack        38 of 39 items passed, 4918 s
        fail setup/func/SS: -0.004426 ns (at least 0), u_lane6/rd_data[111]
        to u_stage6.rd_data_seen[111]$_DFF_P_/D; 1 of 28559 endpoints miss

Its other figures are given with release 1.0's in the following table.

===========================  ===================  ===================
Figure                       Run 10               Run 8 (release 1.0)
===========================  ===================  ===================
Setup, func, slow corner     -4.4 ps              +11.1 ps
Hold, worst corner           +9.8 ps              +12.6 ps
Static drop, VDD and VSS     0.89%, 1.05%         0.84%, 0.85%
Port skew, core_clk          32.4 ps (limit 34)   30.0 ps
Power, typical, workload     705.8 mW             705.9 mW
Coverage, lines, branches    99.6%, 98.6%         99.6%, 98.6%
Mutants caught               29 of 30, 19 of 20   28 of 30, 18 of 20
Cells after the ECO stage    86,936               90,132
===========================  ===================  ===================

6 Cause of the top's miss
=========================

The failing path's data part reads the same in the layout and in
sign-off (314.6 and 312.0 ps from the lane pin to the flop), and so does
the capture clock (381.4 and 381.7 ps). The launch clock differs: lane 6's
free pin is reached at 268.5 ps in the layout and at 294.1 ps in sign-off.
Stage by stage, the two agree up to clock_trunk_2 and part at each of the
three long legs behind it::

  pin                      layout    sign-off
  clock_trunk_2/Y           94.7       94.1 ps
  clock_trunk_7/Y          142.4      152.3 ps
  clock_trunk_8/Y          192.7      210.9 ps
  clock_trunk_10/Y         239.6      263.9 ps
  u_lane6/core_clk_free    268.5      294.1 ps

The layout's timer, given sign-off's SPEF in place of its own, reads 294.0
ps at the same pin. On the same DEF, rules and via resistances, the layout
tool's extractor and OpenROAD's give each trunk leg the same resistance
(1,740 ohm for leg clock_trunk_leg_1_4_1) but a different spread of its
capacitance: the Elmore delay of clock_trunk_east is 15.5 ps in the first
and 25.4 ps in the second. The lanes' pins therefore arrive about 24 ps
later against the top's registers in sign-off than the layout and the
project's checks believed, and the ECO stage's 15 ps of setup margin did
not cover it. Read with sign-off's parasitics, the lane pins spread over
9.5 ps at the slow corner and 6.7 ps at the fast corner in functional
mode, still within the 25 ps budget.

7 Fix
=====

The top's ECO stage, final reports, timing views, layout gate and flat
extraction now write the layout as DEF and read back OpenROAD's
parasitics, with the via resistances of the platform's RC settings (commit
bcb1a73). On run 10's top the resulting SPEF equals sign-off's line for
line. With it, the ECO stage's first round read +17.0 ps in its repair but
-2.7 ps after routing, at u_decision.core_restart into
u_regfile.s_axil_rdata[26], because its new slew buffers' wires had been
estimated. The stage now repairs once more on the extracted wires while a
miss remains (commit 703bf29). The lane's layout does not change.

Both commits were run on a copy of run 10's databases: the lane's ECO and
views came out the same, and the top's ECO took a second round and ended
at +16.6 ps setup and +12.6 ps hold on sign-off's parasitics, with no
router violation. The project's checks were then run on the repaired top:
the layout gate, the SLVT share (19.4%), the equivalence proofs of both
stages and the scan flush pass, and the trunk report passes with the lane
pins within 9.4 ps (slow) and 6.7 ps (fast) in both modes. The flat check
fails once::

  FAIL hold_wns_ps/shift/FF: -18.4 against at least 0 ps

  lane_data0[61] -> u_lane0/u_fifo.in_data[61]
    run 10       launch 280.1 ps (mean of the top)  capture clock 457.3 ps   hold  +2.7 ps
    repaired     launch 284.4 ps (mean of the top)  capture clock 482.6 ps   hold -18.4 ps

The lanes' scan clock now arrives 25 ps later against the top's mean, as
sign-off's parasitics say it does. The top's shift hold repair cannot
see the path, since the lanes' timing views carry no scan_clk arcs, so the
miss stands in the pending list until that repair is given a check at the
lane pins. Every other flat figure is met; the block skew reads 79.0 ps
(slow) and 80.2 ps (fast), and the top's skew 59.5 ps against 60 ps.

Three ways to close it were considered and none was tried: timing views of
the lane in shift, with scan_clk arcs, which the top's shift repair would
then see; a layout-only hold requirement from the lanes' data ports to the
lane pins in the top's shift stage; or the top's tap one stage later again
(nine stages, as in run 9's fifth trial), which moves the top's mean about
20 ps later but gives the top's outputs less setup.
A whole sign-off run of the repaired top (``signoff run
signoff/skt_top.toml -j 8``, with the lane's run 10 report beside it)
passed lock, size, structure, design, equiv, bench, coverage, placement,
gatesim, crossings, rtl, grid, mutants, lvs, power, parasitics, electrical,
slack and corners, with setup +16.7 ps at the slow corner and hold
+12.6 ps at the fast corner::

  PASS  slack        39 of 39 items passed, 4491 s

It was stopped before its DRC, IR, clocks, sdc, macros, routing, levels,
goals and record checks had ended, so those are not judged on the repaired
top.

8 The project's own checks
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
SLVT share                         lane 3.9%, top 19.4% (limit 28%)
Scan flush of the routed netlists  pass, four chains at each level
Equivalence, routed netlists       both levels proved equivalent to the RTL
Four-state reset check             pass, no unknown control output after reset
Flat timing                        pass; func setup +12.5 ps, func hold +13.5 ps,
                                   shift hold +2.5 ps, AXI4-Lite hold +43.0 ps,
                                   block skew 54.0 ps (slow), 58.8 ps (fast)
Clock trunk                        pass; lane pins within 6.1 ps (slow) and 3.9 ps
                                   (fast) in both modes
Idle power                         2.71% typical, 3.54% slow (limit 15%); the bad
                                   cases were refused
=================================  ==================================================

Nothing stood in the pending list of commit 3946ab0.

9 Mutant survivors
==================

Run 10's mutation runs drew the same numbered mutants as the clean build of
release 1.0, on the same RTL. The lane's run caught 29 of 30 and 17 of 20
and left mutants 8, 97, 110 and 111 uncaught; the new testbench cases
caught 3, 17 and 96. The top's run caught 29 of 30 and 19 of 20 and left
mutants 12 and 109; the new cases caught 2 and 101. The survivors print as::

  survivor 8 (all): rtl/skt_overlap.sv:99: 'busy | valid_delay[i]' stuck at 0
  survivor 97 (control): rtl/skt_fft.sv:142: 'in_position != 7'd127' stuck at 1
  survivor 110 (control): rtl/skt_frame_seq.sv:138: u_seq.overlap_busy stuck at 0
  survivor 111 (control): rtl/skt_fft.sv:287: u_fft.start_delay[166] stuck at 1
  survivor 12 (all): rtl/skt_decision.sv:265: '!stage_item[s].last' inverted
  survivor 109 (control): rtl/skt_power.sv:49: ... rst_n stuck at 1 in
      'valid_delay[i] <= 1'b0', in the logic of u_lane3.u_power.valid_delay

Two property proofs were written beside the build, on the same RTL, and
run in CI with a planted fault each: the busy-term proof (``make
busy-proof``, k-induction in about 35 s) covers lane mutants 8 and 110, and
the slot parity proof (``make flight-parity``, about 3 s) covers top mutant
12. The top's mutant 12 inverts the last-flag test of one stage of the
in-flight match; building all eleven stages' inversions showed that the
even stages' are killed by the decisions run (floor_access and
flight_writes) and the odd stages' by none. The sign-off's report does
not name the stage, so the survivor is taken to be an odd stage, each of
which the proof covers. Why run 6's draw counted it caught was not found; a draw that fell
on an even stage would explain it. The README's section 7 gives the fate
of every survivor, and lane mutants 97 and 111 and top mutant 109 stay
listed there with their reasons.

The side by side runs for 97 and 111 compared a mutated lane with the
design on every output in every cycle, for five seeds of about a million
cycles each, with window writes timed across the last pass, flushes,
init passes, gaps and core resets. The comparison is seen to fail on a
wider reading of 111 (the whole tag reloaded every cycle), which ten of the
eleven testbench runs also catch. These runs are not part of the
repository.

10 Differences from release 1.0
===============================

The clean build of release 1.0's design (commit 8a2cc65) gave the figures
of the README of release 1.0. Run 10 differs from it as follows.

- The lane's figures are the same, since its layout repeats run 8's. Its
  run counts 28 checks, not 29, because with ``--record`` the record check
  writes and does not compare.
- The trunk's lane pins spread over 6.1 ps (slow) and 3.9 ps (fast) in the
  project's trunk report, against 35.8 and 29.7 ps. With sign-off's
  parasitics the spread is 9.5 and 6.7 ps.
- The flat port hold in shift is +43.0 ps on the AXI4-Lite ports, counted
  from ``axi_clk_out``, against -22.1 ps counted from the block's mean.
- The top's sign-off fails setup by 4.4 ps (section 6), where release
  1.0's passed with +11.1 ps. Its hold is +9.8 ps against +12.6 ps, and its
  static drop on VSS 1.05% against 0.85%.
- The top was synthesized once, where release 1.0's build synthesized it
  twice.
- Mutants 3, 17 and 96 of the lane and 2 and 101 of the top are caught.

11 Not checked
==============

``signoff run --release`` was run on neither level, and ``make views``
was not run, since the build was not released. The lane's release run
was started twice beside the top's steps and stopped each time when the
machine's memory ran short; after the top's sign-off failed it was not run
again. No clean build was made of the fix of section 7; it was run on a
copy of run 10's databases only. The figures of run 10 were written into
the clone's ``runs/signoff.csv`` by the recorded runs but were not
committed, so the file keeps release 1.0's figures. The side by side runs
of section 9 are not part of the repository.
