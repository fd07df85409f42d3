..
   ----------------------------------------------------------------------------
   r007_clean_clone.rst : both levels from a clean clone with four threads
   ----------------------------------------------------------------------------

=============================================
Run 7: both levels from a clean clone
=============================================

Run 7 is the layout that the continuous-integration run built from a clean
clone of commit ac661c8, with four threads, after the lane's outline was
pinned at the frozen 98.01 by 293.49 um. Its RTL, constraints and flow are
those of run 6 but for the pinned outline. It was not signed off.

1 Figures
=========

Slacks are the layout's own setup and hold at the slow and fast corners in
ps; the placement rows are with ideal clocks. TNS is in ns.

==========  ==========  ===============  ==============  ========  =====
Level       Stage       WNS / TNS        Hold            Cells     Util.
==========  ==========  ===============  ==============  ========  =====
skt_lane    place       +20.3 / 0.0      -31.1 (ideal)   99,027    63%
skt_lane    cts         +7.3 / 0.0       +7.0            101,735   64%
skt_lane    eco         +13.9 / 0.0      +9.4            102,958   65%
skt_top     place       +77.3 / 0.0      -5.8 (ideal)    56,084    76%
skt_top     cts         +3.3 / 0.0       +10.0           59,174    76%
skt_top     route       -45.0 / -2.47    +1.5            80,245    77%
skt_top     eco         +1.0 / 0.0       +12.9           81,183    77%
==========  ==========  ===============  ==============  ========  =====

The lane's die is 28,765 um2, the frozen outline. The top closes in the
layout's own timing after the ECO stage, where run 6, built with eight
threads from the same inputs but the outline, missed by 91.0 ps on the
outer lanes' rd_valid. The difference lies in placement, which the thread
count and the lane's outline both move, so the rd_valid paths of run 7
have no more margin by design than those of run 6.

2 Not checked
=============

Run 7 has no sign-off run, flat timing or power figure. The scan paths into
SI pins that failed the top's sign-off of run 6 are left out of functional
setup by the layout, so they are not seen in these figures either.
