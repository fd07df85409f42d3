..
   ----------------------------------------------------------------------------
   runs.rst : table of implementation runs
   ----------------------------------------------------------------------------

=====================================
Kampen-SKT runs
=====================================

Every run that decided something is listed below, with the stage it reached
and its figures at that stage. Slack is setup at the slow corner on
core_clk unless noted, hold is the worst hold slack, and area is the
standard-cell area. A record of each run follows the table.

====  ==========  ========  ==========  ========  =========  ========  =====  ==========  ============================
Run   Level       Stage     WNS (ps)    TNS (ns)  Hold (ps)  Overflow  DRC    Area (um2)  Record
====  ==========  ========  ==========  ========  =========  ========  =====  ==========  ============================
1     skt_lane    synth     -165 (est)  -         -          -         -      14,032      Run 1, first synthesis
1     skt_top     synth     -303 (est)  -         -          -         -      -           Run 1, first synthesis
1     skt_top     synth     -167 (est)  -         -          -         -      11,333      Run 1, section 3
2     skt_lane    place     -270.4      -1,896    -78.8      -         -      16,375      Run 2, first placement
2     skt_lane    route     -64.0       -6.9      -2.1       0         0      18,551      Run 2, routed views
====  ==========  ========  ==========  ========  =========  ========  =====  ==========  ============================

"est" marks the synthesis tool's estimate of the layout's slack. The hold
figure of the first placement is with ideal clocks before any hold repair.
