..
   ----------------------------------------------------------------------------
   r002_lane_route.rst : first routed lane partition
   ----------------------------------------------------------------------------

=====================================
Run 2: lane partition to routed views
=====================================

A first placement of the lane, from the first netlist of 85,027 cells,
reached 65% utilization with a worst setup slack of -270 ps: the FFT's
twiddle products held about 840 ps of logic in one stage. After the RTL's
timing fixes the lane was taken from its netlist of 94,380 cells (21,474
flops) through the flow to a routed database and its views, with four
threads. The stages
gave the following figures, at the slow corner for setup and the worst
corner for hold.

==============  =======  ======  ===============  ==============  ========  =====  ========
Stage           Time     Util.   WNS / TNS        Hold (ps)       Overflow  DRC    Cells
==============  =======  ======  ===============  ==============  ========  =====  ========
floorplan       7 s      -       -                -               -         -      -
place           80 s     64%     -78.5 / -33.6    ideal clocks    -         -      99,383
cts             173 s    66%     -94.9 / -59.4    -14.6           -         -      105,782
global route    -        67%     -103.7 / -10.5   -5.8            0         -      107,832
detailed route  332 s    67%     -64.0 / -6.9     -2.1            -         0      107,832
finish          54 s     67%     -64.0 / -6.9     -2.1            -         -      107,832
==============  =======  ======  ===============  ==============  ========  =====  ========

The route row's time covers global and detailed routing. TNS is in ns.

1 Clock tree
============

The clock wires were estimated on M5 with SLVT buffers, the memories' clock
pins were taken off the tree and given their own leaf buffers afterwards,
and the earlier of the two core pins was padded until the mean arrivals of
both matched. Routed at the slow corner, every core register sees 212 to
244 ps (32 ps of skew, 60 allowed), the two pins' means are 221 and 218 ps,
and the longest pin-to-flop delay is about 232 ps (280 allowed).

2 Faults found and fixed
========================

* The east memory column drew 500 to 650 M4 markers at its pins: its pin
  edge sat on an M3 track and an M5 strap ran over the pins. Moving the edge
  1 nm off the track, as in the west column, and the strap offset away from
  the pin edges gave 0.
* One M1 marker was left after the first detailed route, so the route stage
  now reroutes around remaining markers with a second seed; that pass
  reached 0.
* A scan chain ended on a crossing's source flop, which the sign-off
  crossing check rejects. Chains now end on core-clock flops outside any
  crossing, and every scan port passes an AND gate with scan_en so that
  functional mode times no scan path.

3 Open
======

A partial sign-off (timing and electrical) on the run before this one read
the following lines, and it was not repeated on the final database.

::

    setup_slack_func_SS_ns  -0.02721
    hold_slack_shift_SS_ns  -0.158648
    port_buffers            fail (rd_ready)

The worst setup paths start at the rd_ready port and at u_fifo.rd_bin into
the sequencer. The shift-mode hold misses lie between core registers and the
FIFO's synchronizer inputs: in shift the ingest clock mux takes the free
clock from a leaf of its tree, so the FIFO's tree arrives a whole tree late.
Feeding the mux from the root broke the clock slew limit (356 ps against 320)
and was taken back. The port buffer of rd_ready had been removed by repair;
the flow now keeps port nets untouched, which the final run has but sign-off
has not checked.
