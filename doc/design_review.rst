..
   ----------------------------------------------------------------------------
   design_review.rst : review findings, their fixes and their tests
   ----------------------------------------------------------------------------

=====================================
Kampen-SKT design review
=====================================

Kampen-SKT windows, transforms and accumulates the samples of eight tuner
lanes in eight hardened partitions, and its top level judges every lane-bin
with a spectral kurtosis test and a power test against an adaptive floor and
a limit mask. This document lists the cases in which earlier forms of the
design failed, with the fix that the specifications now state and the test
or run that covers each one.

1 Findings
==========

A finding is serious when it would have broken a requirement or a timing
target, and minor when its fix left the structure unchanged. A testbench
test is named by the ``test`` argument that runs it alone, and section 3
lists the runs that hold the tests. The findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix in this design
     - Test or run
   * - R1
     - Eight lanes at full rate with a short integration took every floor
       memory slot, so an AXI4-Lite floor read never completed and the bus
       hung.
     - serious
     - The arbiter gives up the next decision slot to a waiting floor or
       limit access, at most one in 17, and the access is answered within
       64 core cycles (Specification, section 4.2, and Interface
       specification, sections 5 and 6).
     - test=floor_access
   * - R2
     - An AXI4-Lite write to a lane-bin between the pipeline's read and its
       write-back was answered and then overwritten, and a two-word read
       could straddle an update.
     - serious
     - An access to a lane-bin in the pipeline waits for its write-back, and
       a read of word 0 takes a snapshot of the whole entry (Interface
       specification, sections 3 and 5).
     - test=floor_access
   * - R3
     - M shared a word with S2 in about 6 bits, so a long AXI4-Stream stall
       overflowed M and the sums.
     - serious
     - M is held in the S1 word, and a full record queue drops and counts
       records instead of stalling the readout, so M stays below 1047
       (Specification, sections 2.6, 4.3 and 5.2).
     - test=backpressure
   * - R4
     - A lane disabled mid-sweep stranded its unread bins, and after the
       enable its new frames were added to the old sums and built on old
       overlap samples.
     - serious
     - A disable is followed by flush passes that hand over every bin with
       M > 0, and a priming pass follows every enable, reset and gap
       (Specification, sections 2.2 and 3.2).
     - test=lane_toggle, test=burst
   * - R5
     - A lane reset alone, or the core reset alone, cleared one side of the
       ingest FIFO, so the other side saw stale words or a false full.
     - serious
     - Either reset holds both sides of the FIFO empty, and lane words are
       ignored while it is asserted (Interface specification, section 4).
     - test=resets, test=reset_cdc
   * - R6
     - axi_clk_out taken at the clock root ran about 135 ps ahead of the
       register flops, so AXI4-Lite outputs failed setup and inputs needed
       about 250 ps of hold padding.
     - serious
     - axi_clk_out is driven from a leaf of the axi_clk tree within 30 ps of
       the register file's port flops (Specification, section 7).
     - trunk report of run 5 (11.6 ps at the slow corner, 6.7 ps at the
       fast corner)
   * - R7
     - The 131 ingest ports of each lane lay under its partition, with no
       top-level area for the port buffers that sign-off needs.
     - serious
     - A top-level strip of about 8 um along the south edge holds the port
       buffers, and the partition's ingest pins are on its south edge
       (Specification, section 7, and Interface specification, section 2).
     - floorplan check script (passes at both levels); sign-off
       electrical check of run 5 (passes at both levels)
   * - R8
     - A budget of 550 ps of logic per stage left out skew, clock derates and
       the scan flop's overheads, which leave about 430 ps.
     - serious
     - Stages are designed to about 430 ps of logic at the slow corner in
       RVT and LVT (Specification, section 7).
     - placed timing of run 5 (lane -28.8 ps, top -9.2 ps, within the
       -34 ps goal); routed misses listed as pending
   * - R9
     - Forwarding logic in the accumulators could never act, because a bin
       is read again at least 128 cycles after its write.
     - minor
     - The accumulators have no forwarding path, and the testbench asserts
       that no bank address is read with a write pending (Specification,
       section 3.4).
     - assertion in every testbench run
   * - R10
     - A readout queue of two items or a strict bin order handed over too
       few bins per frame, so M grew without need.
     - minor
     - The readout queue holds 14 items and every bin has a read flag for
       the current sweep (Specification, sections 3.1, 3.2 and 5.4).
     - test=workload
   * - R11
     - The clock sub-budgets allowed up to 165 ps between lane and top flops
       against a block skew of 120 ps.
     - minor
     - Block skew is limited to 120 ps on flat timing of both levels
       (Specification, section 7).
     - flat timing of run 5 (58.1 ps at the slow corner)
   * - R12
     - A divide-by-2 declaration of the 25% duty axi_clk hid its
       falling-edge and pulse-width checks.
     - minor
     - axi_clk is declared with core_clk edges 1, 2 and 5 (Specification,
       section 6.1).
     - sign-off timing of run 5 (pulse-width items pass at both levels)
   * - R13
     - With one FFT path, two accumulator banks per path gave 256 words for
       512.
     - minor
     - The lane has four accumulator banks of 128 words, split at bin 128
       (Specification, section 3.1).
     - test=workload at ``FFT_PATHS`` = 2. ``FFT_PATHS`` = 1 is not built
       and not run.
   * - R14
     - After a reset the floors were 0 and the limits random, so bins were
       flagged for several integrations and m_axis_tvalid was unknown in
       four-state simulation.
     - minor
     - The initialization pass writes every limit to 0xFFFF and every floor
       entry to unseeded with a duty count of 0 (Interface specification,
       section 4).
     - four-state reset simulation, test=workload
   * - R15
     - The divider's toggle flop could not take axi_rst_n, because that
       reset's synchronizer needs axi_clk.
     - minor
     - The toggle flop takes core_rst_n, and AXI4-Lite traffic starts only
       after its release (Specification, section 6.2, and Interface
       specification, section 4).
     - test=resets, test=init_access
   * - R16
     - A carrier present at start-up seeded its own floor.
     - serious
     - A floor is seeded only by an integration that the kurtosis test
       judges noise-like (Specification, section 2.7).
     - test=init_access (a carrier present from start-up)
   * - R17
     - The flush pass applied full-integration thresholds to bins holding
       one or two frames.
     - serious
     - Flush results and results with M < 2 are partial. They are never
       flagged occupied and move no floor or duty count, and INT_LEN is at
       least 2 (Specification, section 2.7, and Interface specification,
       section 3).
     - test=lane_toggle
   * - R18
     - Partition sign-off assumed no skew between the free and gated clock
       pins.
     - serious
     - The partition's constraints give the two pins source latencies 25 ps
       apart in both directions, the spread allowed at the partition pins
       (Specification, section 7).
     - partition constraints with a 25 ps source-latency window; flat
       timing script not written yet and listed as pending
   * - R19
     - Asynchronous assertion of core_rst_n could cut an axi_clk pulse
       short.
     - serious
     - The divider clears synchronously from a copy of core_rst_n that is
       synchronized in assertion and release (Specification, section 6.2).
     - test=resets (every axi_clk_out pulse asserted whole); sign-off
       timing not run yet
   * - R20
     - The initialization pass overwrote limits and floors written just
       after a reset.
     - serious
     - Accesses to the floor and limit memories are held without a response
       until initialization has finished (Interface specification,
       sections 4 and 5).
     - test=init_access, with accesses to the highest addresses in the
       first cycles after a reset
   * - R21
     - The reset kurtosis thresholds of 0.75 and 1.25 flagged about 28% of
       noise integrations at M = 64, and integrations far shorter than
       INT_LEN were judged on thresholds set for INT_LEN.
     - serious
     - The reset thresholds are 0.360 and 2.75, which flag about 0.21% of
       noise integrations at M = 32 and 0.014% at M = 64, and a result with
       2*M < INT_LEN is partial, with INT_LEN read at its own decision stage
       (Specification, section 2.7, and Interface specification, sections 3
       and 5).
     - test=kurtosis_noise in run reviews (at most 20 flags in 4096 noise
       integrations at the reset settings; INT_LEN set to twice the M of a
       sweep in progress, then to 1000)
   * - R22
     - A floor moved only on integrations judged noise, so after a gain step
       of 3 dB every bin over the power threshold stayed flagged and its
       floor never rose.
     - serious
     - A write to POWER_SHIFT, of any value, restarts the floor
       initialization, and software writes it after a gain change
       (Specification, section 2.7, and Interface specification, sections 3
       and 5).
     - test=floor_restart in run reviews (write in traffic: STATUS bit 0
       low, floor read held, floors unseeded and seeded again; 3 dB step
       flagged before the write and not after it)
   * - R23
     - The specification held that a carrier present at start-up could not
       become its own floor, but a carrier with Gaussian-like bin
       statistics, such as OFDM, passes the kurtosis test and seeds it.
     - serious
     - The claim is withdrawn. Software presets the floors at the noise
       level before it enables the lanes, or programs limits for the band
       (Specification, section 2.7).
     - test=ofdm_startup in run reviews (carrier seeds its floor from
       start-up and is not flagged; flagged in every integration over
       preset floors)
   * - R24
     - The outcome of a floor, limit or window transfer between the
       register file and the core that axi_rst_n or core_rst_n cut short
       was not specified.
     - serious
     - A transfer's fields are held from its issue to the core side's
       acknowledge. After axi_rst_n the core side completes it and no
       response is given; after core_rst_n it is not made and is answered
       SLVERR (Interface specification, section 4).
     - test=transfer_limit and test=transfer_floor in run
       memory_transfers, test=transfer_window in run window_writes (each
       reset in every cycle of the write; every limit and floor word read
       back, windows checked through records)
   * - R25
     - The specification discarded words only while a lane was disabled and
       no pass ran, so words arriving during a flush would fill the FIFO and
       be counted as lost (about 700 at the full rate, saturating
       LANE_DROPPED). The RTL already discarded them uncounted, also during
       an enable that waits for the flush.
     - minor
     - The specification now states what the RTL does: words are discarded
       uncounted while the lane is disabled or flushes (Specification,
       section 3.2). The RTL did not change; the test passes on the design
       before and after the review.
     - test=flush_rate in run reviews (LANE_DROPPED, STATUS and IRQ_STATUS
       of five lanes toggled at the full rate)
   * - R26
     - A lane disabled and enabled again within the pass in progress kept
       its prime state, so the first pass after the flush was a frame built
       from the old overlap buffer and new words, and every bin took it.
     - serious
     - The prime state is cleared while the lane flushes as well as while
       it is disabled, so the pass after every flush primes
       (Specification, sections 2.2 and 3.2).
     - test=reenable_prime in run lane_traffic
   * - R27
     - A disable with no frame accumulated since the last flush started no
       flush, so no flush end-of-sweep record came and the sweep number
       stood still.
     - serious
     - A disable is the fall of the lane's enable, and every disable runs
       the flush passes and queues the flush end-of-sweep item
       (Specification, section 3.2).
     - test=idle_flush in run lane_traffic (three cases)
   * - R28
     - Once LANE_DROPPED had saturated at 255, lost words no longer set
       IRQ_STATUS bit 1.
     - minor
     - Each lane also passes a wrapping count of its lost words
       (``stat_lost``), and a step of either count raises the event
       (Interface specification, sections 2 and 3).
     - test=dropped_irq in run lane_traffic (lane clock of 1,900 ps)
   * - R29
     - With eight lanes in step at full rate and INT_LEN 23, the readout
       queues of four items ran dry between passes, so most sweeps started
       two to six frames late.
     - serious
     - The readout queue holds 14 items (Specification, section 5.4).
     - test=drain_rate in run readout (32 sweeps; 192 sweeps in make
       bench-long)
   * - R30
     - POWER_SHIFT written again as soon as each floor pass ended starved
       the arbiter, so a lane-bin went 2,052 frames unread and M wrapped.
     - serious
     - A floor initialization starts only 4608 core cycles after the
       previous one ended, and lane-bins are served meanwhile
       (Specification, section 5.2, and Interface specification, section
       3).
     - test=power_shift_rate in make bench-long (2,300 frames, every
       record's M and sums exact)
   * - R31
     - The chip constraints put core_clk and axi_clk_out in asynchronous
       groups, took the AXI4-Lite pins by wildcards of either direction and
       counted the AXI4-Stream budget from the core_clk pin, so the chip's
       timer dropped the AXI4-Lite paths and read the stream ports about
       400 ps off.
     - serious
     - The chip constraints time core_clk with axi_clk_out, list pins by
       direction and count from the mean clock arrival that each view
       carries (Integration notes, section 6).
     - make chip-timing and chip-timing-case (run 13)
   * - R32
     - The layout repaired hold in shift only after the clock tree, and its
       gate judged functional slack alone, so routing could break shift
       hold unseen by CI.
     - serious
     - The routing and ECO stages repair hold in shift after the
       functional repair, and the gate judges shift setup and hold at both
       corners.
     - make gate-skt_lane, gate-skt_top and gate-case (run 12)
   * - R33
     - After power-up, the core took LANE_ENABLE and the other
       configuration from the register file before axi_rst_n had reached
       it, since axi_clk is stopped during a core reset. A lane whose bit
       powered up at 1 was enabled and disabled again and queued a flush
       end-of-sweep record, and IRQ_STATUS read 4 after the bring-up.
     - serious
     - The core takes nothing from the register file until the register
       file has answered the core's reset notice (Interface specification,
       section 4).
     - test=reset_enabled_stopped in run reset_access; test=reset_min_together
       and test=reset_min_alone, which allow no flush and IRQ_STATUS 0

2 Reset tests
=============

The reset tests that the specification names are covered by the testbench
tests in the following table, each followed by the run that holds it. The
runs marked with a seed start from the simulator's random register and
memory state (``+verilator+rand+reset+2``), which only their first test
sees.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Test
     - Reset
     - Testbench test and run
   * - Each reset alone in traffic
     - core_rst_n
     - test=resets (run reset_access), test=reset_traffic (run
       random_start_together)
   * -
     - axi_rst_n
     - test=reset_traffic (run random_start_together). test=resets stops
       the lane words at a frame boundary first.
   * -
     - lane_rst_nN
     - test=resets (run reset_access, every lane), test=reset_cdc (run
       random_start_alone, lane 2)
   * - Access in the first cycle after the release
     - core_rst_n
     - test=reset_traffic (run random_start_together, ID read and a lane
       word), test=resets and test=init_access (run reset_access, register
       read, held memory write), test=transfer_limit, test=transfer_floor
       and test=transfer_window (runs memory_transfers and window_writes,
       ID read, held memory write)
   * -
     - axi_rst_n
     - test=reset_traffic (run random_start_together, write and read),
       test=transfer_limit, test=transfer_floor and test=transfer_window
       (runs memory_transfers and window_writes, memory write)
   * -
     - lane_rst_nN
     - test=resets (run reset_access), test=reset_cdc (run
       random_start_alone, lane word)
   * - Minimum length from a random start, together
     - all
     - test=reset_min_together, first in run random_start_together
       (seed 11)
   * - Minimum length from a random start, each alone
     - all, in turn
     - test=reset_min_alone, first in run random_start_alone (seed 23)
   * - Every lane enabled, axi_clk stopped when axi_rst_n is asserted
     - all
     - test=reset_enabled_stopped (run reset_access)
   * - Reset in each cycle of a transfer between clocks
     - axi_rst_n, core_rst_n
     - test=transfer_limit and test=transfer_floor (run
       memory_transfers), test=transfer_window (run window_writes)
   * -
     - core_rst_n, lane_rst_nN
     - test=reset_cdc (run random_start_alone, lane words at 8 and 12
       points of the lane cycle)

Floor and limit reads and POWER_SHIFT writes cut by a reset are not run.

3 Testbench runs
================

Sign-off runs the testbench once for each run in the following table, with
the run's name as its ``test`` argument. A run executes its tests in the
order listed. Before each test every reset is asserted, the checker is
replaced and the sample generators and stimulus draws start again, so each
test makes the same checks as when it runs alone. The first failure ends
the run, and BENCH PASS is printed only after its last test. The lane
partition's bench uses the same runs except memory_transfers, in which no
lane takes words, and readout. Two longer runs stand outside sign-off's
time limit and are run by ``make bench-long`` in CI: drain_rate over 24
sweeps of every lane, and power_shift_rate over 2,300 frames.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Tests, in order
   * - workload
     - workload
   * - parked
     - parked, reset_bypass, gate_timing
   * - random_start_together (seed 11)
     - reset_min_together, reset_traffic
   * - random_start_alone (seed 23)
     - reset_min_alone, reset_cdc
   * - reset_access
     - resets, init_access, reset_enabled_stopped
   * - reviews
     - kurtosis_noise, floor_restart, ofdm_startup, flush_rate
   * - memory_transfers
     - transfer_limit, transfer_floor
   * - window_writes
     - window, transfer_window, window_reopen
   * - stream
     - burst, backpressure, saturation, long_integration, power_squares
   * - decisions
     - kurtosis_rows, floor_access, flight_writes
   * - lane_traffic
     - lane_toggle, gaps, reenable_prime, idle_flush, flush_again,
       dropped_irq
   * - readout
     - readout_restart, drain_rate
