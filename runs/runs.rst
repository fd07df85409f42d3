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
design area that the layout tool reports, macros included (the synthesis
rows give the cell area). A record of each run follows the table.

====  ==========  ========  ==========  ========  =========  ========  =====  ==========  ============================
Run   Level       Stage     WNS (ps)    TNS (ns)  Hold (ps)  Overflow  DRC    Area (um2)  Record
====  ==========  ========  ==========  ========  =========  ========  =====  ==========  ============================
1     skt_lane    synth     -165 (est)  -         -          -         -      14,032      Run 1, first synthesis
1     skt_top     synth     -303 (est)  -         -          -         -      -           Run 1, first synthesis
1     skt_top     synth     -167 (est)  -         -          -         -      11,333      Run 1, section 3
2     skt_lane    place     -270.4      -1,896    -78.8      -         -      16,375      Run 2, first placement
2     skt_lane    route     -64.0       -6.9      -2.1       0         0      18,551      Run 2, routed views
3     skt_top     place     -214.9      -26.0     -23.2      -         -      -           Run 3, top to GDS
3     skt_top     route     -255.0      -93.0     -5.1       0         1      247,715     Run 3, top to GDS
4     skt_lane    route     -39.1       -4.7      -2.4       0         0      18,423      Run 4, clean checkout
4     skt_top     route     -268.5      -78.9     +3.1       0         0      246,378     Run 4, clean checkout
5     skt_lane    place     -28.8       -10.9     -          -         -      17,809      Run 5, link stages
5     skt_lane    route     -34.3       -6.5      -2.6       0         0      18,525      Run 5, link stages
5     skt_top     place     -9.2        -0.0      -          -         -      246,099     Run 5, link stages
5     skt_top     route     -189.7      -11.5     +3.3       0         0      248,271     Run 5, link stages
6     skt_lane    place     +19.6       0.0       -          -         -      17,663      Run 6, closure
6     skt_lane    eco       +21.6       0.0       +8.2       0         0      18,152      Run 6, closure
6     skt_top     place     +45.0       0.0       -          -         -      246,073     Run 6, closure
6     skt_top     eco       -91.0       -0.5      +13.0      0         0      248,181     Run 6, closure
7     skt_lane    eco       +13.9       0.0       +9.4       0         0      18,115      Run 7, clean clone
7     skt_top     eco       +1.0        0.0       +12.9      0         0      248,007     Run 7, clean clone
8     skt_lane    place     +11.1       0.0       -          -         -      17,632      Run 8, release build
8     skt_lane    eco       +5.6        0.0       +10.1      0         0      18,113      Run 8, release build
8     skt_top     place     +76.6       0.0       -          -         -      246,453     Run 8, release build
8     skt_top     eco       +15.2       0.0       +12.7      0         0      249,150     Run 8, release build
9     skt_top     place     +26.6       0.0       -          -         -      246,342     Run 9, trial 7
9     skt_top     eco       +18.1       0.0       +12.7      0         0      248,826     Run 9, trial 7
10    skt_lane    place     +11.1       0.0       -          -         -      17,632      Run 10, release 1.1
10    skt_lane    eco       +5.6        0.0       +10.1      0         0      18,113      Run 10, release 1.1
10    skt_top     place     +26.6       0.0       -          -         -      246,342     Run 10, release 1.1
10    skt_top     eco       +18.1       0.0       +12.7      0         0      248,826     Run 10, release 1.1
11    skt_lane    place     +11.1       0.0       -          -         -      17,632      Run 11, release 1.1
11    skt_lane    eco       +7.4        0.0       +9.9       0         0      18,232      Run 11, release 1.1
11    skt_top     place     +50.6       0.0       -          -         -      246,262     Run 11, release 1.1
11    skt_top     eco       +16.6       0.0       +12.8      0         0      248,856     Run 11, release 1.1
12    skt_lane    place     +11.1       0.0       -          -         -      17,632      Run 12, hold in shift
12    skt_lane    eco       +9.3        0.0       +9.9       0         0      18,248      Run 12, hold in shift
12    skt_top     place     +40.3       0.0       -          -         -      246,259     Run 12, hold in shift
12    skt_top     eco       +34.4       0.0       +13.0      0         0      249,043     Run 12, hold in shift
13    skt_lane    eco       +7.4        0.0       +9.9       -         0      18,232      Run 13, chip timing
13    skt_top     eco       +16.6       0.0       +12.8      -         0      248,856     Run 13, chip timing
14    skt_lane    place     +1.8        0.0       -          -         -      18,719      Run 14, release 1.2 mends
14    skt_lane    eco       +14.4       0.0       +9.6       -         0      19,366      Run 14, release 1.2 mends
14    skt_top     place     +45.6       0.0       -          -         -      246,423     Run 14, release 1.2 mends
14    skt_top     eco       +22.5       0.0       +12.3      -         0      249,235     Run 14, release 1.2 mends
15    skt_lane    place     +1.8        0.0       -          -         -      18,719      Run 15, release 1.2
15    skt_lane    eco       +14.4       0.0       +9.6       -         0      19,366      Run 15, release 1.2
15    skt_top     place     +45.6       0.0       -          -         -      246,423     Run 15, release 1.2
15    skt_top     eco       +22.5       0.0       +12.3      -         0      249,235     Run 15, release 1.2
16    skt_lane    eco       +14.4       0.0       +9.6       -         0      19,367      Run 16, test port slew
16    skt_top     place     +51.4       0.0       -          -         -      246,305     Run 16, test port slew
16    skt_top     eco       +14.4       0.0       +12.5      -         0      249,105     Run 16, test port slew
17    skt_top     place     +44.5       0.0       -          -         -      246,316     Run 17, decision gate stage
17    skt_top     eco       +15.4       0.0       +13.1      -         0      248,890     Run 17, decision gate stage
18    skt_lane    place     +1.8        0.0       -          -         -      18,719      Run 18, release 1.2
18    skt_lane    eco       +14.4       0.0       +9.6       -         0      19,366      Run 18, release 1.2
18    skt_top     place     +41.8       0.0       -          -         -      246,367     Run 18, release 1.2
18    skt_top     eco       +16.4       0.0       +8.6       -         0      248,674     Run 18, release 1.2
====  ==========  ========  ==========  ========  =========  ========  =====  ==========  ============================

"est" marks the synthesis tool's estimate of the layout's slack. The hold
figure of the first placement is with ideal clocks before any hold repair.
