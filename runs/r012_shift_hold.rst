..
   ----------------------------------------------------------------------------
   r012_shift_hold.rst : hold in shift repaired after routing
   ----------------------------------------------------------------------------

=============================================
Run 12: hold in shift after routing
=============================================

Run 12 laid out both levels of release 1.1's design with the routing and
ECO stages repairing hold in shift and the layout gate judging slack in
shift (commits b44f332 and f7c997f). Each level was built by ``make
layout-LEVEL gate-LEVEL THREADS=4``, the lane first, in the work clone.
The same commands on the flow before the change (commit a8508ff) built the
reference, which repeats run 11's layout: 104,340 lane cells after the ECO
stage, and +16.6 ps setup and +12.8 ps hold at the top. The RTL and the
constraints are those of release 1.1.

1 Cause and fix
===============

Hold in shift was repaired in the shift stage alone, on placed wires after
the clock tree. The routing and ECO stages repaired hold under the
functional constraints, and the layout gate timed those alone, so routing
or a later repair could leave a hold miss in shift that CI did not see.
The flat shift hold misses of runs 8 and 10 (-22.1 ps and -18.4 ps) were
found only outside CI. On the reference, the top's routed database reads
hold in shift at +6.5 ps at the fast corner, below its functional +7.4 ps,
and no report of the flow gave that figure.

The routing and ECO stages now add the shift constraints as a second timing
mode after their functional repair, with a scene for each corner and the
stage's own parasitics (the global routes in routing, the extracted wires
in the ECO stage). Hold is then repaired with both modes timed, at the hold
margin of the shift stage. Functional setup and hold are compared with
their figures before that pass, and where either has fallen below both its
figure and its margin, setup and hold are repaired once more in both modes.
Each stage writes the shift figures in reports of their own
(``STAGE.shift.summary.rpt``, ``.setup.rpt`` and ``.hold.rpt``).

The layout gate reads the shift constraints on the routed database after
its functional figures, as written, as sign-off reads them, and writes
setup and hold in shift at each corner (``shift_`` items). They are judged
against zero slack and the pending list's rows
``LEVEL:slack:KIND/shift/CORNER``, as the functional items are against
theirs. On the reference lane's final database the new gate wrote every
functional item with the value that the old gate wrote.

2 Figures
=========

The following table gives the worst slack (ps) of the routing and ECO
stages' databases in both modes, for the reference and for run 12. Each
database was timed afresh by a timing script kept outside the repository,
which adds the shift mode as the gate does, with the parasitics of the ECO
stage, the gate and sign-off (the layout tool's extractor at the lane,
OpenROAD's at the top). The top's routing rows therefore differ from the
routing stage's own report, which uses the layout tool's extractor.

========  =====  =====  =========  ==========  ==========  =========  =========
Level     Stage  Mode   Build      Setup slow  Setup fast  Hold slow  Hold fast
========  =====  =====  =========  ==========  ==========  =========  =========
skt_lane  route  func   reference  +7.5        +153.5      +32.5      +9.9
                        run 12     +9.3        +154.8      +32.3      +9.9
skt_lane  route  shift  reference  +4405.1     +4616.7     +32.5      +9.9
                        run 12     +4406.3     +4617.0     +32.3      +9.9
skt_lane  eco    func   reference  +7.4        +153.5      +32.5      +9.9
                        run 12     +9.3        +154.8      +32.3      +9.9
skt_lane  eco    shift  reference  +4405.1     +4616.7     +32.5      +9.9
                        run 12     +4406.3     +4617.1     +32.3      +9.9
skt_top   route  func   reference  +9.3        +148.1      +28.5      +7.4
                        run 12     +34.3       +149.5      +33.7      +8.7
skt_top   route  shift  reference  +4900.5     +5377.9     +28.5      +6.5
                        run 12     +4938.0     +5417.0     +33.7      +8.7
skt_top   eco    func   reference  +16.6       +148.9      +37.2      +12.8
                        run 12     +34.4       +149.5      +37.9      +13.0
skt_top   eco    shift  reference  +4900.2     +5377.7     +37.2      +12.8
                        run 12     +4938.0     +5417.0     +37.9      +13.0
========  =====  =====  =========  ==========  ==========  =========  =========

Every TNS, of setup and of hold, in both modes at both corners, is 0.0 on
the routing and ECO databases of both builds. The final databases read as the ECO
stage's do. After the ECO stage the worst hold of each level is the same
figure in both modes.

The stages' own reports give the summaries in the following table (worst
setup / worst hold over both corners, ps). At the top's routing they rest
on the layout tool's extractor.

========  =====  ===============  =============  ===============
Level     Stage  Reference, func  Run 12, func   Run 12, shift
========  =====  ===============  =============  ===============
skt_lane  route  +7.5 / +9.9      +9.3 / +9.9    +4406.3 / +9.9
skt_lane  eco    +7.4 / +9.9      +9.3 / +9.9    +4406.3 / +9.9
skt_top   route  +2.8 / +9.0      +41.3 / +9.2   +4930.8 / +9.2
skt_top   eco    +16.6 / +12.8    +34.4 / +13.0  +4938.0 / +13.0
========  =====  ===============  =============  ===============

Run 12's ``route.shift.summary.rpt`` of the top reads::

  shift mode
  worst slack max 4930.8
  worst slack min 9.2
  tns max 0.0
  tns min 0.0

The top differs from the reference from its placement on (+40.3 ps setup
against +50.6 ps), because it reads the new lane's views, so its gain in
setup is not the shift pass's alone.

3 Shift passes
==============

The buffers that each shift pass added are given in the following table,
with the cells of the stage's database (taps and fillers left out) on the
reference and in run 12.

========  =====  =============  ======  =========  =========
Level     Stage  Shift buffers  Second  Cells,     Cells,
                                repair  reference  run 12
========  =====  =============  ======  =========  =========
skt_lane  route  181            no      104,312    104,493
skt_lane  eco    0              no      104,340    104,524
skt_top   route  706            yes     86,497     87,198
skt_top   eco    99             no      87,665     88,063
========  =====  =============  ======  =========  =========

Hold in shift was met before every pass, at +9.7 ps (lane routing),
+10.0 ps (top routing), +9.9 ps (lane ECO) and +13.0 ps (top ECO), so the
buffers pad endpoints that meet hold narrowly, which the router's hold
repair does in every stage. The tool notes give its log. At the lane the
global router's congestion report after the repairs lists 15 markers
against the reference's 6 (3 before the repairs in both), and at the top
1,056 against 459, where the top's placement already differs (507 against
227 before the repairs). No edge lacks free tracks in either, and detailed
routing left no violation at either level.

At the top's routing the functional repair had not closed setup when the
shift pass started, and the pass took it further on paths that already
missed::

  functional before the shift repair:
  worst slack max -151.4
  ...
  route: shift hold repair added 706 buffers
  functional after the shift repair:
  worst slack max -169.0

The second repair of both modes followed and ended at +10.7 ps on the
global routes, with 1,248 buffers inserted, 3,842 removed and 12,024 cells
resized for setup, and 132 hold buffers. The routing stage's report then
read +24.9 ps after the second global route and +41.3 ps after detailed
routing, against -0.0 and +2.8 ps on the reference.

4 Layout gate
=============

Both gates pass. The lane reads +9.9 ps of hold in shift at the fast corner
and the top +13.0 ps, each equal to the functional figure, and setup in
shift at least +4406.2 ps (lane) and +4937.9 ps (top).

``make gate-case`` refuses the kept bad counts, which now also hold a hold
miss in shift at the fast corner, while the pending rows name only the
functional hold there, and passes them once a row lists the shift miss::

  FAIL shift_hold_wns_fast_ps: -6.3 ps, and no pending row for slack hold/shift/FF
  gate of skt_lane: 3 unlisted problems
  the gate refused the unlisted problems: router_violations setup_wns_slow_ps shift_hold_wns_fast_ps
  the gate passed the same problems once listed

With ``flow_gate.py`` cut back to judge the functional mode alone, the case
failed with "the gate missed shift_hold_wns_fast_ps". The gate's timing
was also run on the lane's clock-tree database, before the shift stage,
where the functional hold reads +6.8 ps. It read hold in shift at -174.6 ps
(slow) and -172.1 ps (fast) and refused both, beside the stage that is not
routed.

5 Run times and repeatability
=============================

The machine ran other jobs beside these runs, so the times are a guide
only. The lane's layout took 227 s on the reference, synthesis included,
and 291 s in run 12's first build, from the floorplan. The top's took
705 s and 754 s, each with the top's synthesis. The routing and ECO stages
took 36 s and 14 s at the lane on the reference and 72 s and 38 s in run
12, and 83 s and 157 s at the top against 136 s and 220 s. The lane's gate
took 12 s and then 24 s, the top's 68 s and then 138 s, since the gate
extracts the top a second time for the shift mode.

The flow was built twice at four threads, the second time from the routing
stage on after an edit of comments only, and the lane's routing, ECO and
final stages once more in a scratch folder from the same shift database.
Every build gave the same DEF of each stage, netlist, Liberty and LEF views
and gate report at both levels, byte for byte.

6 Flat timing and sign-off
==========================

``make flat-timing`` on run 12's databases passes. Its main figures are
given in the following table (ps) with run 11's.

====================  ==============  ==============
Figure                Run 12          Run 11
====================  ==============  ==============
Func setup, worst     +10.5           +10.4
Func hold, worst      +13.5           +13.5
Shift hold, worst     +9.9            +9.9
AXI4-Lite hold        +39.8           +46.3
====================  ==============  ==============

Sign-off's slack check alone (``signoff run --only slack``, each level in
a folder of its own) passes on both levels, 42 of 42 items at the lane and
39 of 39 at the top. Its worst figures are given in the following table
(ps) with run 11's whole sign-off runs.

==========================  ==============  ==============
Figure                      Run 12          Run 11
==========================  ==============  ==============
Lane setup, func, slow      +15.1           +15.2
Lane hold, both modes       +9.8            +9.8
Lane setup, shift, slow     +4403.9         -
Top setup, func, slow       +33.6           +29.1
Top hold, both modes        +13.0           +12.8
Top setup, shift, slow      +4936.8         -
==========================  ==============  ==============

Run 11's record gives no setup figure in shift. The check takes the worst hold of each mode at the fast corner, where it is
the same path in both modes at each level. Such a run is no sign-off, and
its verdict reads SIGNOFF PARTIAL.

7 Other checks
==============

The layout steps of CI were run on run 12's databases as well, and all
pass: the floorplan and scan check of both levels, the SLVT share (lane
3.9%, top 17.5%, against 28%), the equivalence proofs of both routed
netlists, the scan flush of both (four chains at each level) and sign-off's
early check of the placed databases.

8 Not checked
=============

No whole sign-off run was made on run 12, and ``make test`` was not run
whole. Of CI's steps only the layouts, their gates, the steps above and
``gate-case`` were run. The two-mode timing of the stages and
the gate rests on the layout tool's handling of modes, which OpenROAD's
own ``set_mode`` does not share, and it has run in the layout tool only
(the tool notes give both). No layout of this design had a hold miss in
shift after routing, so the shift passes were seen to pad endpoints only,
and the gate's refusal of a routed shift miss was seen on the kept counts
and on the unrouted clock-tree database, not on a routed one. The top's
gain in setup was not split between its own shift passes and the new
lane's views.
