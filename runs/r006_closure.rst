..
   ----------------------------------------------------------------------------
   r006_closure.rst : closure of the listed misses, review cases R21 to R25
   ----------------------------------------------------------------------------

=============================================
Run 6: closure of the listed misses
=============================================

Run 6 takes the misses that run 5 left in the pending list class by class,
and the five cases of the second review of the specification (R21 to R25,
see the design review, section 2). The RTL changes that these called for
were made first, each with its reason in its commit, so that the closure
runs started from one netlist. Both levels were then built from commit
76fa02c, whose RTL is that of 2375b7b (the lane's views rewritten at
752c840, where only the top's abstract changed), with eight threads, and
each level was signed off in one whole run with ``--record``.

1 Figures
=========

Slacks are the layout's own setup and hold at the slow and fast corners in
ps; the placement rows are with ideal clocks. TNS is in ns.

==========  ==========  ===============  ==============  ========  =====
Level       Stage       WNS / TNS        Hold            Cells     Util.
==========  ==========  ===============  ==============  ========  =====
skt_lane    place       +19.6 / 0.0      -31.6 (ideal)   98,869    63%
skt_lane    cts         +3.0 / 0.0       +6.1            102,041   65%
skt_lane    route       +21.6 / 0.0      +8.2            103,499   65%
skt_lane    eco         +21.6 / 0.0      +8.2            103,525   65%
skt_top     place       +45.0 / 0.0      -5.8 (ideal)    56,598    76%
skt_top     cts         +5.8 / 0.0       +10.4           59,183    76%
skt_top     route       -95.6 / -0.48    +1.4            82,724    77%
skt_top     eco         -91.0 / -0.47    +13.0           83,191    77%
==========  ==========  ===============  ==============  ========  =====

The lane's slow timing view gives a minimum period of 655.3 ps at
``core_clk_free``, against 712.7 ps in run 5.

2 Lane scan shift (hold -139 ps, removal -149 ps)
=================================================

Run 5's sign-off of the lane failed shift hold and removal at the ingest
FIFO::

  removal/shift/SS -0.14901 ns, u_core_reset.stage2 to u_fifo.u_wr_reset.stage1/RESETN
  hold/shift/SS    -0.13857 ns, u_fifo.rd_gray[5] to u_fifo.g_rd_ptr_sync[5].u_sync.stage1/D

In shift the ingest clock mux passes the free clock from a leaf of its tree,
so the FIFO's write side hangs a tree below the read side, and its Gray
pointer and reset crossings become paths of one clock. The functional
repair never sees them, and the reset synchronizers drove reset nets from
flops on the scan clock. Two changes fix it. A new layout stage after the
clock tree repairs hold under the shift constraints (135 endpoints at up to
-165.8 ps in the lane, closed with 743 buffers, and 54 at the top with 211),
and every reset synchronizer passes its input straight through in test
mode, so that the shift constraints hold every reset net inactive by case
analysis. The sign-off of the lane then found the raw reset reaching 655
functional registers in functional mode: synthesis had built the bypass
select as an OA222 with a consensus term on the reset, which case analysis
cannot cut. The select is now an inverter and an AO22 of the kit, kept
through layout. In the whole run of run 6 every shift slack item passes.

3 Timing of the layout against sign-off (79 ps on one database)
===============================================================

On run 5's routed lane the layout read -34.3 ps and sign-off +44.7 ps. Both
were read again on that database with the same parasitics (sign-off's
slow SPEF): the layout's timer gave -27.6 ps at the worst twiddle
multiplier and the sign-off timer +49.5 ps on the same path. The parasitics
and the constraints were not the cause. The layout tool's default aim
adds 4% to late data where clocks meet gates or latches, and prices
crosstalk and gates whose inputs switch together, none of which the
sign-off timer reads. The flow now aims at the sign-off timer's plain table
reading. On run 6's lane,
with sign-off's parasitics, the ten worst endpoints (the status outputs)
read as follows.

==================  ======  ========
Endpoint            Layout  Sign-off
==================  ======  ========
stat_frames[12]     +24.5   +57.3
stat_dropped[0]     +29.3   +62.0
stat_frames[2]      +31.5   +64.3
stat_frames[14]     +34.4   +67.2
stat_frames[10]     +39.2   +71.9
stat_dropped[2]     +38.9   +71.6
stat_dropped[3]     +40.7   +73.5
stat_dropped[4]     +38.6   +71.4
stat_dropped[5]     +40.7   +73.4
stat_dropped[6]     +41.3   +74.0
==================  ======  ========

The remaining 33 ps lie in the outputs' reference point, the mean clock
arrival, which the layout takes with its derates on the clock paths. The
layout stays the more cautious of the two. The register-to-register worst
is +21.6 ps in the layout and +27.0 ps in the sign-off timer. The views are
written one corner a session from the constraints without their driving
cells, as before. The comparison is made by ``scripts/timer_compare.tcl``.

4 Scan paths in functional mode (-483 and -324 ps)
==================================================

The top timed the lanes' scan pins in functional mode against the port
budget. With scan_en held at 0 these paths carry no data: the equivalence
proofs of both levels, made with scan_en at 0 and the scan outputs left
out, prove every functional output equal to the RTL, in which no functional
register reads a scan input. The top's functional constraints leave out
setup only, from the scan ports, to the lanes' scan_in pins and through
their scan_out pins; hold stays timed, and shift times them in full.

5 AXI4-Stream port (-189.7 ps, port skew 35.2 ps, hold -11.2 ps)
================================================================

m_axis_tready fanned into the record queue's 66 output registers, whose
clock arrived 90 ps before the port registers' mean. A two-entry register
slice now drives the stream port from one group of flops beside the north
pins, and the queue sees one registered ready. In run 6 the stream's worst
path is -21.8 ps (m_axis_tready into the slice's tvalid register), against
-189.7 ps in run 5. The slice's registers are still clocked about 60 ps
before the mean arrival that the port budget counts from, which the clock
tree did not balance away.

6 Status reads (-61.6 ps)
=========================

The lanes' status words crossed the die into the register file's read
multiplexer in one cycle. They now pass one more register beside the
register file, and register reads take one more axi_clk cycle (interface
specification, section 3). In run 6 no status read is among the misses.

7 Static IR drop (lane 1.33%, top 3.18%)
========================================

The voltage maps put the lane's worst drop at the east FFT delay memory,
whose M4 supply bars were fed by one M5 strap carrying 8.7 mA through 18
vias, and the top's at lane 2, whose current ran sideways along its M6 pins
to M7 straps 13 to 17 um away. The lane now has its own M5 pairs over each
memory every 2.16 um, crossing every bar four to eight times, and an M6
pitch of 2.7 um. The top has three M7 pairs in every free band and 21 V6
cuts at each crossing. A trial of both levels read 0.39% in the lane and
about 0.8% at the top, 1.19% summed on each rail against the
specification's 3%.

8 DRC V0.M1.AUX.3 (4 lane markers, 8 at the top)
================================================

The markers sat where router jogs on M1 crossed the short horizontal pin
stubs of some cells (OR2x2, AO21x1, AO22x1, AOI21x1) right over their
contacts. A count of the rule over the whole trial GDS found 6 instances
in the lane and 2 in the top's own cells. Signal routing now starts at M2,
and the same count found none. The lane's DRC of run 6 passes.

9 axi_clk_out in shift (hold -77 ps)
====================================

The shift constraints now define axi_clk at the divider's gate and
axi_clk_out on its port, as the functional ones do, and no longer give the
port an output delay.

10 Unconstrained endpoints of the top's layout view (18)
========================================================

With the reset bypass the lane's view carries a check at its reset pins, so
the top's reset bound reaches them. A separate 460 ps bound to those pins,
tried first, counted the lane's own 496 ps twice and was dropped.

11 Equivalence of the routed top (undecided)
============================================

The synthesis stages that guide the proof were never read, because each of
them instantiates the lane, which no stage defined. The proof now runs in
two stages, RTL to synthesized netlist with the stages (the partition's
definition appended) and synthesized to routed netlist. Both levels prove
in about 35 s, and a planted AND-to-OR change fails with exit 1.

12 Cells added at the top's routing stage
=========================================

In run 6 the top grows from 59,183 cells after the clock tree to 82,724
after routing. Of the 28,803 cells added after placement, 17,506 are
repair buffers for slew, 7,090 hold buffers and 3,120 buffers of timing
repair. The layout tool's design repair at global routing found 15,189
nets that enter or pass over the hardened lanes and held them to a slew
sharper than the Liberty limits, inserting 18,898 buffers on 16,749 nets
(the log lines stand in the tools' notes). That is the tool's own rule,
which no limit of the specification asks for; the nets run along the north
strip above the lanes' pins. The buffers were not removed in this run.

13 Closure at the top
=====================

The top misses by -91.0 ps after the ECO stage, on rd_valid of the
outermost lanes into the arbiter's held and valid_seen registers and into
the lane stage's copy::

  u_lane7/rd_valid to u_arbiter.held[7]         -90.98 ps
  u_lane7/rd_valid to u_arbiter.valid_seen[7]   -89.55 ps
  u_lane7/rd_valid to u_stage7.rd_valid_seen    -88.89 ps

The lane's rd_valid leaves its pin 420 ps after the lane's clock pin, and
the wire to the arbiter at the centre of the die crosses about 400 um of
the north strip through 25 repeaters. The other misses are smaller: the
arbiter's item register (-37.6 ps), the stream slice (-21.8 ps), a status
word of lane 5 into its stage (-20.8 ps) and the arbiter's held data of
lanes 1 and 6 (-11.0 ps). Four attempts did not close the worst.



=====================================  ===========  ==========================================
Attempt                                WNS (ps)     Outcome
=====================================  ===========  ==========================================
ECO stage (repair on extracted wires)  -91.0        wire-limited, no gain from sizing
The tool's routed repair, four rounds  -90.2        no gain
Run 5's M7 grid at the top             -54.4        same paths; the grid fails static drop
Link registers fenced beside lanes     none         global routing overflowed in the fences
Wider spacing on late nets             -91.0        no change
=====================================  ===========  ==========================================

The cause lies in the link itself: the arbiter takes rd_valid and rd_data
straight from the lanes, across the die, in one cycle. Registering the link
beside each lane before the arbiter would close it, at one more cycle of
link latency; that is an RTL change that this run did not make. The miss
stands in the pending list.

14 Mutants
==========

Of the top's two survivors of run 5, the in-flight match's test of the last
flag and a stuck row of a kurtosis product, both are now caught (runs
``decisions`` and ``workload``). Of the lane's eight, the power limiter's
overflow test is caught by the saturation test. Six were argued equivalent
in function, each after a lane-against-mutant comparison of every output
for 12 million cycles of random legal traffic (the busy terms of the
window, overlap and accumulator, the sequencer's wait for the overlap
buffer, one FFT switch position and one FFT tag condition); two of them
change only when stat_win_ack or gate_en moves by a cycle, which the
specification does not fix. The reset synchronizer's second stage without
its reset shows only inside the lane, one core edge after core_rst_n falls,
and a lane-level bench would be needed to catch it; none was added. The
lane's mutants run under ``make signoff`` and not in CI, which already takes
about 50 minutes.

15 Scan chain length
====================

The specification now states the chains (section 6.3): the lane's four
chains of 5,357 to 5,358 flops and the top's four of 3,094 to 3,095 in run
6, all 36 shifting together, so a pattern loads in 5,358 scan_clk cycles,
53.6 us at 100 MHz.

16 Sign-off of run 6
====================

The lane's whole run passed 27 checks. It failed its outline goal
(die_area_um2 28,781 against the frozen 28,765, because the floorplan sized
the core from a cell area that the RTL changes had grown by one site of
width; the outline is now pinned) and its record, which it wrote. Its
figures::

  setup/func/SS   +24.1 ps   hold +7.7 ps   ir 0.39% VDD, 0.37% VSS
  coverage 100% lines, 99.7% branches   mutants 27 of 30, 16 of 20

The top's whole run failed slack (setup -173.2 ps on scan paths into SI
pins, which the layout leaves out of functional setup, and -103.8 ps on the
outer lanes' rd_valid), static drop on VSS (3.02% in a channel between
lanes; VDD within 2.0%) and crossings (the scan ports into the lanes' scan
pins had no entry; the entry was added at d37c11e and a crossings run of
its own then passed). Its outline goal failed too (325,517 um2 against
325,371), because the die follows the lanes' width, and its level check
stayed open while the lane's run fails. Port skew, DRC, LVS, power
(706.0 mW), clocks, constraints and mutants (28 of 30, 18 of 20) passed.

17 Project checks and what was not run
======================================

The flat timing, the trunk report and table, the idle power from simulated
activity, the floorplan and scan check, the layout gate, the SLVT share,
the four-state check and the scan flush were run on run 6's databases
(the project's own proofs only on run 7's netlists, in CI); the flat timing's misses stand in the pending list. ``make
signoff`` from a clean checkout and ``signoff run --release`` were not run.
The SI-pin paths and the top's VSS drop were found only by the whole run,
after which no layout was rebuilt.
