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

====  ==========  ========  ==========  ========  =========  ========  =====  ==========  ==========================
Run   Level       Stage     WNS (ps)    TNS (ns)  Hold (ps)  Overflow  DRC    Area (um2)  Record
====  ==========  ========  ==========  ========  =========  ========  =====  ==========  ==========================
1     skt_lane    synth     -165 (est)  -         -          -         -      14,032      first synthesis
1     skt_top     synth     -303 (est)  -         -          -         -      -           first synthesis
2     skt_top     synth     -167 (est)  -         -          -         -      11,333      decision rework
3     skt_lane    place     -270.4      -1,896    -78.8      -         -      16,375      first lane placement
====  ==========  ========  ==========  ========  =========  ========  =====  ==========  ==========================

"est" marks the synthesis tool's estimate of the layout's slack. The hold
figure of run 3 is with ideal clocks before any hold repair.
