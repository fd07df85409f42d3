..
   ----------------------------------------------------------------------------
   r004_clean_checkout.rst : both levels rebuilt from a clean checkout
   ----------------------------------------------------------------------------

==========================================
Run 4: both levels from a clean checkout
==========================================

The continuous-integration suite was run from a fresh clone with an empty
home folder, as CI runs it: synthesis of both levels, the lane through
routing and its views, the top through routing and the GDS merge, with four
threads. The routed figures are given in the following table.

==========  =========  =========  ========  ======  =======  ========  ========
Level       WNS (ps)   TNS (ns)   Hold      Util.   Router   Cells     Layout
==========  =========  =========  ========  ======  =======  ========  ========
skt_lane    -39.1      -4.7       -2.4 ps   66%     0        106,888   394 s
skt_top     -268.5     -78.9      +3.1 ps   77%     0        75,206    381 s
==========  =========  =========  ========  ======  =======  ========  ========

The layout times include synthesis. Compared with runs 2 and 3, the lane was
built from the netlist that follows the sequencer fix, and the top from its
retimed readout links and three-stage products; the top's router marker of
run 3 did not recur.

The suite's lines were as follows, before the fixes listed below.

::

    pass  mutants-skt_top (774 s)
    pass  layout-skt_lane (394 s)
    pass  gate-skt_lane (12 s)
    pass  layout-skt_top (381 s)
    FAIL  early-skt_top (15 s)
          error run: a macro's lib has no entry for TT, typical or typical
    FAIL  equiv-skt_top (783 s)
          Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
          registers was found
    19 passed, 2 failed

The early sign-off run of the top needs a typical view of every block, and
the lane had slow and fast ones only; the lane's finish stage now writes a
typical view in a session of its own. With it, the early run found the lane
clocks without an input delay in shift, where they reach no register at the
top; they now carry the scan budget, and the early run passes.

The proof of the routed top netlist against the RTL stayed undecided, also
with core_rst_n and axi_rst_n held for four cycles (about 8 minutes): no
relation between the registers was found from free power-up states, and the
synthesis stages that would guide the proof are not read, since they do not
define the lane block. The lane's routed netlist is proved equivalent in 24
s. The top's proof stands as a listed miss.
