..
   ----------------------------------------------------------------------------
   r013_chip_timing.rst : hand-off constraints timed against the views
   ----------------------------------------------------------------------------

==============================================
Run 13: the chip constraints against the views
==============================================

Run 13 laid out both levels of release 1.1's design and timed the top's
views alone in a chip with the chip constraints of the hand-off, before and
after their mend. The RTL and the block's own constraints are those of
commit a8508ff. The layout ran twice with ``make layout-skt_lane
layout-skt_top THREADS=4``, once at that commit (14 minutes) and once with
the shift views added to the views stage (15 minutes, since the views stage
reads a changed setup script and every stage ran again). The second gave
run 11's figures at placement and after the ECO stage (lane +7.4 ps setup
and +9.9 ps hold, top +16.6 ps and +12.8 ps), with no violation left by
the router, and the top's functional slow view came out byte for byte as
in the first. The global route overflow of run 13 was not read.

1 Faults
========

Release 1.1's chip constraints had three faults, and each one shows in the
chip-level run.

- core_clk and ``axi_clk_out`` stood in clock groups asynchronous to each
  other. The views relate every AXI4-Lite arc to the core_clk pin, because
  axi_clk is made inside the block, so the timer dropped every AXI4-Lite
  path, and 66 of 68 inputs and 39 of 42 outputs with an arc had no timed
  check. The file also gave ``axi_clk_out`` no insertion, which the view's
  arc from core_clk to the pin carries only for a propagated clock.
- The AXI4-Lite lists took their pins by wildcards that ignore direction.
  The check reads each delay of the constraints as written back by the
  timer and finds ten on pins of the other direction::

    chip: input delay on u_skt/s_axil_awready, an output
    chip: output delay on u_skt/s_axil_bready, an input

- The AXI4-Stream delays counted from the core_clk pin, while the views
  carry the block's insertion inside their arcs. The stream outputs missed
  setup by about that insertion::

     680.00  680.00   clock core_clk (rise edge)
    -340.00  320.00   output external delay
            -713.81   data arrival time
            -393.81   slack (VIOLATED)

  The shift branch counted its scan, link and stream ports from the
  scan_clk pin in the same way, and ``m_axis_tready``, ``scan_in`` and the
  lane links then missed hold in shift by up to 396.5 ps.

Two more gaps of the same file came to light in the run. The functional
branch gave the scan ports no budget, so their hold went untimed although
the integration notes budget them, and the shift branch gave
``axi_clk_out`` no uncertainty. The views held no arc from scan_clk, so the
chip's timer could not time the shift branch at all.

2 Mend
======

The chip constraints now put core_clk, ``axi_clk_out`` and a clock for the
mean arrival in one group and each lane clock in a group of its own, and
propagate the clocks from the block's pins. ``axi_clk_out`` then takes the
view's own arc (418.5 ps midway at the slow corner, against 420.5 ps midway
in the clock trunk report of the same build). The views relate the
AXI4-Lite pins to core_clk, while the block's registers there run on
axi_clk, so two core_clk cycles are allowed for setup at those pins, with
hold on the same edge. The clock trunk report finds all 94 registers
behind those pins on axi_clk. Every list takes its pins by direction.

The mean arrival at the top's registers is a figure of the layout that no
arc carries. Each view's timer run now writes it beside the view (440.7 ps
core_clk at the slow corner, 297.9 ps at the fast, 461.7 ps and 308.1 ps
scan_clk in shift), ``make views`` hands it over with the views, and the
chip constraints read the figure of the view that is loaded and count the
AXI4-Stream and scan budgets from a clock with that source latency. The
views stage also writes shift views of both levels, the top's from the
lanes' shift views, under the shift constraints as written.

``make chip-timing`` reads one view at a time (slow and fast, functional
and shift), ties every pin of the block to a chip port, sources the chip
constraints and reports the worst setup and hold of each interface, the
pins that have an arc of the view but no timed check, and the delays on
pins of the other direction. It took 2 s for the four timer runs.
``make chip-timing-case`` runs the same on release 1.1's file, kept as a
bad case, and must see it refused on each fault.

3 Results
=========

The worst slack of each interface is given in the following tables (ps),
for release 1.1's file and the mended one on the same views. "Untimed"
counts the pins with an arc of the view and no timed check. Functional mode:

==============  =====  ===================  =======  ===================  =======
Interface       Check  Release 1.1, slow    Mended   Release 1.1, fast    Mended
==============  =====  ===================  =======  ===================  =======
AXI4-Lite in    setup  66 of 68 untimed     +251.9   66 of 68 untimed     +463.5
AXI4-Lite in    hold   66 of 68 untimed     +63.8    66 of 68 untimed     +29.9
AXI4-Lite out   setup  39 of 42 untimed     +371.8   39 of 42 untimed     +518.7
AXI4-Lite out   hold   39 of 42 untimed     +112.0   39 of 42 untimed     +45.9
Stream in       setup  +532.6               +91.9    +479.0               +181.1
Stream in       hold   -370.9               +69.8    -258.4               +39.5
Stream out      setup  -393.9               +46.8    -100.3               +197.6
Stream out      hold   +628.6               +187.9   +375.3               +77.4
Lane links      setup  +1358.5              +1358.5  +1821.7              +1821.7
Lane links      hold   +468.1               +468.1   +219.5               +219.5
Scan in         hold   36 of 36 untimed     +125.3   36 of 36 untimed     +39.7
Scan out        hold   36 of 36 untimed     +208.6   36 of 36 untimed     +97.1
==============  =====  ===================  =======  ===================  =======

Scan shift, in which release 1.1's file was read against the new shift
views:

==============  =====  ===================  =======  ===================  =======
Interface       Check  Release 1.1, slow    Mended   Release 1.1, fast    Mended
==============  =====  ===================  =======  ===================  =======
AXI4-Lite in    hold   -12.7                +62.3    -7.2                 +29.5
AXI4-Lite out   hold   -12.7                +111.8   -7.2                 +46.3
Stream in       hold   -396.5               +65.2    -270.4               +37.7
Stream out      hold   +652.7               +191.0   +387.0               +78.9
Lane links      hold   -64.2                +397.5   -160.8               +147.3
Scan in         setup  +5415.9              +4954.2  +5718.2              +5410.1
Scan in         hold   -341.0               +120.7   -270.2               +37.9
Scan out        hold   +673.4               +211.7   +406.7               +98.6
==============  =====  ===================  =======  ===================  =======

Every other shift setup has over 4.9 ns of slack in the mended file and
over 1.9 ns in release 1.1's. The
AXI4-Lite holds of release 1.1's file in shift are those of its
wrong-direction delays, from an input delay to an output delay on the same
pin. The worst mended figures are the stream outputs' setup at the slow
corner (+46.8 ps, ``m_axis_tdata[25]``) and the AXI4-Lite inputs' hold at
the fast corner (+29.5 ps in shift, ``s_axil_awaddr[5]``).

4 Not checked
=============

- The run times the views alone. The chip's wires, its own tree and its
  AXI4-Lite master and DMA are not in it, and the typical views were not
  timed.
- The same check run once by hand in OpenSTA 3.1 at the slow corner gave
  the outputs within 18 ps of the layout tool's timer, but timed none of the input budgets:
  OpenSTA starts no path at an input delay set on a pin that is also the
  endpoint of the view's check, and reports "No paths found". Set on the
  chip port that drives the pin, the same delay is timed (+262.6 ps at
  ``s_axil_awvalid``). A chip team on that timer must move the input
  budgets to the drivers of the block's pins.
- With ideal clocks the layout tool's timer takes the views' clock tree
  insertion off their arcs, which hid the AXI4-Stream fault of release
  1.1's file. The check therefore times the chip as after its own tree,
  with every clock propagated. The mended file propagates the block's
  clocks itself, and its figures came out the same without that step.
- The five unread bits ``s_axil_wdata[31:27]`` have no arc in the views and
  are reported apart. The lane clocks carry no arc in shift.
- Sign-off and the flat timing were not run again. The layout is that of
  run 11, figure for figure.
