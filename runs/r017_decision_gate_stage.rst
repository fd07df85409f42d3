..
   ----------------------------------------------------------------------------
   r017_decision_gate_stage.rst : the decision gate's stage on the trunk chain
   ----------------------------------------------------------------------------

=============================================
Run 17: the decision gate's trunk stage
=============================================

Run 15's top failed sign-off's clocks check on port skew: five of 67 port
registers lay up to 38.6 ps (slow corner) from the mean clock arrival at
the top's registers, against a limit of 34 ps. The top's registers fell
into two groups, those on the top's own tap at about 409 to 445 ps and the
9,340 behind the decision pipeline's clock gate at 450 to 467 ps, so the
mean was pulled late (run 15's record, section 4). The gate hung on the
fifth stage of the top's trunk chain, as deep as the tap's registers, and
its own tree came on top of that.

1 Change
========

The decision gate is fed from the third stage of the chain instead of the
fifth (``trunk_gate_stages`` in the top's layout settings), which takes two
trunk buffers out ahead of its tree. The AXI gate stays on the seventh.
Commit 0126af3 holds the setting.

2 Layout
========

Run 17 laid out commit 8a8d521 with that one setting changed, in a scratch
clone, with ``make layout-skt_top THREADS=4``. Both levels ran from their
floorplans on. The lane's layout repeats run 16's. The top's figures are
given in the following table (ps, slow corner for setup, worst corner for
hold).

==========  ========  ===========  ==========  ===========  ========
Level       Stage     Setup        Hold        Area (um2)   Util.
==========  ========  ===========  ==========  ===========  ========
skt_top     place     +44.5        -           246,316      76%
skt_top     eco       +15.4        +13.1       248,890      77%
==========  ========  ===========  ==========  ===========  ========

The top's layout gate reads +15.4 ps setup and +13.0 ps hold with no slew
or capacitance violation. In the layout tool's timer the gated tree's
median arrival came within 7 ps of the tap's median (38 ps in run 15), and
the top's registers spread over 28 ps (56 ps in run 15).

3 Sign-off
==========

Sign-off's clocks, electrical and slack checks of the top (``signoff run
signoff/skt_top.toml --only clocks,electrical,slack -j 6``) pass::

  PASS  electrical   13 of 13 items passed, 1585 s
  PASS  slack        39 of 39 items passed, 1586 s
  PASS  clocks       16 of 16 items passed, 3791 s
  figures: period_ns=0.68 setup_slack_ns=0.014269 hold_slack_ns=0.013082

The port skew items read::

  port_skew/func/SS/core_clk 0.01087 ns (at most 0.034), u_stream_slice.in_ready$_SDFF_PP1_/CLK at 0.4008, mean 0.4116; 0 of 67 port registers over
  port_skew/func/TT/core_clk 0.010393 ns (at most 0.034), u_stream_slice.in_ready$_SDFF_PP1_/CLK at 0.3134, mean 0.3238; 0 of 67 port registers over
  port_skew/func/FF/core_clk 0.0085178 ns (at most 0.034), u_stream_slice.in_ready$_SDFF_PP1_/CLK at 0.2691, mean 0.2776; 0 of 67 port registers over

The mean clock arrival at the top's registers moved from 449.7 ps to
411.6 ps at the slow corner, and setup slack fell from +23.8 ps (run 16)
to +14.3 ps.

4 Not checked
=============

Run 17 is no release build and holds neither the register file's mend of
commit da649bc nor a clean clone. Only the three checks above were run by
sign-off on it. The project's own flat timing, trunk report, idle power,
scan flush and equivalence were not run on it.
