..
   ----------------------------------------------------------------------------
   specification.rst : Kampen-SKT functional and physical specification
   ----------------------------------------------------------------------------

=====================================
Kampen-SKT specification
=====================================

1 Overview
==========

Kampen-SKT is the statistics engine of an eight-tuner spectrum-monitoring
receiver. Each of eight lanes windows its tuner's complex sample stream, takes
256-point transforms with 50% overlap, and accumulates per-bin power, squared
power and a peak hold. The top level reads every lane's bins out, applies a
spectral kurtosis test and a power test against an adaptive noise floor and a
regulatory limit mask, and sends occupancy records to the chip's DMA over
AXI4-Stream. Software controls the block over AXI4-Lite.

The block is implemented in ASAP7 at a 1.47 GHz core clock. One lane partition
(``skt_lane``) is hardened once and placed eight times (``u_lane0`` to
``u_lane7``) under the top level (``skt_top``). Ports and registers are
specified in the interface specification, which is the reference for
verification together with this document.

1.1 Levels and names
--------------------

The following names are fixed for RTL, constraints and flow.

=============================  ===============================================
Item                           Name
=============================  ===============================================
Partition                      ``skt_lane``, instances ``u_lane0`` to ``u_lane7``
Top level                      ``skt_top``
Modes                          ``func``, ``shift``
Sizing parameter               ``FFT_PATHS`` in package ``skt_pkg`` (built: 2)
=============================  ===============================================

1.2 Data flow
-------------

Samples enter each lane on its own link clock, cross into the core clock in
the ingest FIFO, and are assembled into frames by the frame sequencer. A frame
is windowed, transformed, converted to power and accumulated per bin. At the
end of each integration the lane hands every bin's totals to the top over its
readout link, one bin at a time, as its accumulation pass reaches the bin. The
top arbitrates the eight links, decides each lane-bin and queues a record for
every occupied or over-limit bin and for every end of sweep.

2 Arithmetic
============

Every quantity below is defined bit-exactly. The reference model implements
these definitions, and the RTL must match it on every output bit.

2.1 Samples
-----------

A lane word holds four complex samples. Sample ``j`` (0 oldest, 3 newest)
occupies bits ``[32j+31:32j]``, with I in the lower 16 bits and Q in the upper
16 bits, both two's complement.

2.2 Frames and overlap
----------------------

A frame is 256 consecutive samples ``x[0]`` to ``x[255]``. Successive frames
overlap by 128 samples: ``x[0..127]`` of frame ``f+1`` are ``x[128..255]`` of
frame ``f``. After a reset, an enable or a gap in the lane's sample stream,
the lane first takes 128 samples into the overlap buffer without producing a
frame (the priming pass), so that the first frame is built from 256 new
samples. A gap is any lane clock cycle with ``lane_validN`` low between two
words that the lane accepts, or a word lost to a full ingest FIFO.

2.3 Window
----------

The window holds 256 unsigned 16-bit coefficients ``w[n]`` with a gain of
``w[n] / 65536``. Each component of each sample is multiplied and rounded:

``xw = (x * w[n] + 32768) >>> 16``

where ``>>>`` is an arithmetic shift (rounding half up). The result fits in
16 bits. After a core reset the window is rectangular (every ``w[n]`` is
65535) until software writes it.

2.4 Transform
-------------

The transform is a radix-2 decimation-in-frequency FFT of 256 points in eight
stages. Stage ``s`` (1 to 8) works on sub-transforms of ``L = 256 >> (s-1)``
points. For each sub-transform starting at ``base`` and each ``k`` in
``0 .. L/2-1``, with ``u = z[base+k]`` and ``v = z[base+k+L/2]``:

``z[base+k]       = u + v``

``z[base+k+L/2]   = twiddle(u - v, k * 2^(s-1))``

The twiddle factor ``W[m] = exp(-2*pi*i*m/256)`` is quantized to 16-bit
components with 14 fraction bits, ``wr = round(16384*cos(2*pi*m/256))`` and
``wi = round(-16384*sin(2*pi*m/256))`` (round half away from zero). For
``d = dr + i*di``:

``twiddle_re = (dr*wr - di*wi + 8192) >>> 14``

``twiddle_im = (dr*wi + di*wr + 8192) >>> 14``

Stage ``s`` produces components of ``17 + s`` bits, so stage 8 gives 25 bits
(``FFT_OUT_W``). The magnitude of any value after stage ``s`` is below
``sqrt(2) * 2^(15+s)`` times the quantized twiddle gain (at most 1.00004)
plus the rounding terms, which fits ``17 + s`` signed bits with a margin of
about 0.71. After stage 8, ``z[bitrev(b)]`` holds bin ``b``, where ``bitrev``
reverses the 8 bits of the index. Bin ``b`` is the frequency
``b * fs / 256``; bins 128 to 255 are the negative frequencies.

2.5 Power
---------

For each bin of each frame:

``P_full = re^2 + im^2`` (48 bits, unsigned)

``P = min(P_full >> power_shift, 2^24 - 1)`` (24 bits)

``P2 = P * P`` (48 bits)

``power_shift`` (0 to 31) comes from the POWER_SHIFT register.

2.6 Accumulation
----------------

Each lane keeps, per bin, the following totals in two 64-bit memory words.

=========  ======  ===============================================
Field      Bits    Content
=========  ======  ===============================================
S1         35      sum of P over the bin's frames
M          11      number of frames in the sums
peak       18      largest ``P >> 6`` over the bin's frames
S2         59      sum of P2 over the bin's frames
=========  ======  ===============================================

The first word holds ``{S1, M, peak}`` (64 bits) and the second holds S2.
For a frame, a bin that is not read out is updated to
``S1 + P``, ``S2 + P2``, ``M + 1`` and ``max(peak, P >> 6)``. A bin that is
read out in that frame hands its old totals to the readout queue and is
written with ``P``, ``P2``, ``1`` and ``P >> 6``, so that every frame is
counted in exactly one readout of every bin.

The widths hold the longest integration without overflow, as derived in
section 5.2.

2.7 Decision
------------

For each lane-bin handed to the top (totals S1, S2, M, peak, and the flag
``flush``), with floor entry ``{seeded, floor, duty}`` and limit ``limit``:

``partial = flush or (M < 2) or (2*M < INT_LEN)``

The kurtosis test first scales the sums so that its products stay narrow.
With ``bitlen(x)`` the number of bits of ``x`` (0 for ``x = 0``):

``k = max(0, bitlen(S1) - 24)``, ``S1n = S1 >> k``, ``S2n = S2 >> 2k``

``A = S1n^2`` (48 bits) and ``D = max(M*S2n - A, 0)`` (59 bits)

``j = max(0, bitlen(A) - 30)``, ``An = A >> j`` (30 bits) and
``Dn = min(D >> j, 2^32 - 1)`` (32 bits)

``left = (M+1) * Dn * 16384`` (58 bits)

``right_lo = KURT_LO * (M-1) * An`` and ``right_hi = KURT_HI * (M-1) * An``
(57 bits)

``kurtosis_ok = (left >= right_lo) and (left <= right_hi)``

``over_floor = seeded and (S1 * 16384 > M * floor * POWER_THR)``

``over_limit = (limit != 0xFFFF) and (S1 > M * (limit << LIMIT_SHIFT))``

``occupied = not partial and (not kurtosis_ok or over_floor)``

``noise = not partial and kurtosis_ok and not over_floor and (S1 > 0)``

INT_LEN is the register's value, read at its own decision stage like the
thresholds (interface specification, section 5). KURT_LO and KURT_HI are
unsigned with 14 fraction bits, POWER_THR is unsigned with 12 fraction bits.
``floor`` is a 26-bit unsigned power with two fraction bits (the mean of P
times 4). The estimator
``SK = (M+1)/(M-1) * (M*S2/S1^2 - 1)`` is thus held between KURT_LO and
KURT_HI without a divide. Since ``S2 <= S1^2``, S2n stays below ``2^48``.
The scaling keeps at least 23 significant bits of S1 and 29 of ``S1^2``, and
the cap on Dn only acts when SK exceeds every threshold that can be
programmed, so the outcome differs from an exact test only for estimates
within a few parts in ``10^4`` of a threshold.

The reset thresholds, KURT_LO = 0x170A (0.360) and KURT_HI = 0xB000 (2.75),
keep false alarms on noise rare at the integration lengths that are judged.
The following table gives the share of integrations of complex Gaussian
noise, through the rectangular reset window with 50% overlap, that the
kurtosis test flags. The figures are estimates of the reference model with
the sums and SK taken in floating point, over 200,000 integrations at each M.

=====  ======================  ==========================================
M      Integrations flagged    Note
=====  ======================  ==========================================
32     0.21%                   least M judged at the reset INT_LEN of 64
42     0.07%
64     0.014%
64     28%                     with thresholds of 0.75 and 1.25
=====  ======================  ==========================================

The mean power in floor units is formed with a reciprocal table. With ``e``
the position of the leading one of M (M is at least 2 here),
``n = M << (10 - e)`` (1024 to 2047) and ``i = n[9:3]`` (0 to 127):

``T[i] = round(2^17 * 128 / (128 + i + 0.5))`` (17 bits)

``mean = min((S1 * T[i]) >> (15 + e), 2^26 - 1)``

The floor entry is updated as follows, and written back in every case.

==========================  =============================================
Case                        New entry
==========================  =============================================
``noise`` and not seeded    ``seeded = 1``, ``floor = mean``
``noise`` and seeded        ``floor = floor + ((mean - floor) >>> FLOOR_STEP)``
``occupied``                ``duty = min(duty + 1, 4095)``
otherwise                   unchanged
==========================  =============================================

The difference ``mean - floor`` is taken as a 27-bit signed number and the
shift is arithmetic. A floor is seeded only by an integration that the
kurtosis test judges noise-like. A carrier whose statistics in a bin are
close to Gaussian (an OFDM carrier, whose kurtosis estimate is near 1) passes
that test, so if it is present from start-up its first integration seeds the
floor, and it is then reported only by the limit mask. Where such carriers
are expected, software presets the floors (FLOOR writes of seeded entries at
the expected noise level) before it enables the lanes, or programs limits
for the band. Until a lane-bin is seeded it is judged on the
kurtosis test and the limit mask alone. A partial result (a bin handed over
by the flush pass, or one with fewer than two frames or fewer than half of
INT_LEN) moves neither floor nor duty count and is never flagged occupied,
because the thresholds are set for the programmed integration length. The
limit test applies to partial results too. An integration with zero power
(S1 = 0) passes the kurtosis test but is not taken as noise, so it cannot
seed a floor of zero. The update step is an
arithmetic shift, so a floor rises only when the mean exceeds it by at least
``2^FLOOR_STEP`` floor units: POWER_SHIFT must be set so that the noise power
is well above that figure. A write to POWER_SHIFT returns every floor entry
to unseeded with a floor and a duty count of 0 (interface specification,
section 3), so that the floors seed again at the new scale. Software that
changes a tuner's gain writes POWER_SHIFT afterwards, with the same value if
the shift is kept.

A record is queued for a lane-bin when ``occupied`` or ``over_limit`` is set.

3 Lane partition
================

3.1 Units
---------

The lane pipeline runs in the following order.

=================  ==============================================  ==================  ===========
Unit               Function                                        Memory              Clock pin
=================  ==============================================  ==================  ===========
Ingest FIFO        128-bit words, Gray pointers, lane to core      32 words of flops   both
Frame sequencer    starts passes, parks the lane, drives gate_en   flops               free
Overlap buffer     128 newest samples, two per word                1R1W 64x64          gated
Window             two coefficients per cycle, one word per cycle  SP 128x64           gated
FFT                two-path radix-2 DIF, 64-word delays in SRAM    2 x 1R1W 64x64      gated
Power              P and P2 for two bins per cycle                 flops               gated
Accumulators       read-add-write, read-and-clear, flush           4 x 1R1W 128x64     gated
Readout            queue of 14 items to the top                    flops               gated
=================  ==============================================  ==================  ===========

A pass takes 128 core cycles. In cycle ``k`` (0 to 127) of a pass the FFT
receives ``x[k]`` from the overlap buffer and ``x[k+128]``, the new sample,
so its first stage needs no delay. The window word ``k`` holds ``w[k]`` in
bits 15:0 and ``w[k+128]`` in bits 47:32 (the other bits are zero). The FFT
delivers in each cycle one bin below 128 and the bin 128 above it, so
accumulator banks 0 and 1 hold the S1 and S2 words of bins 0 to 127 and banks
2 and 3 those of bins 128 to 255, each addressed by the bin's low seven bits.

3.2 Passes and sweeps
---------------------

The sequencer runs one of the following passes at a time, each 128 cycles of
the gated clock.

=========  ==================================================================
Pass       Action
=========  ==================================================================
init       after core reset: zeroes every accumulator word, writes the window
           to 65535, marks every bin as read in the current sweep
prime      takes 128 new samples into the overlap buffer, no accumulation
frame      takes 128 new samples, transforms and accumulates
flush      no input and no add: hands every bin with M > 0 to the readout
=========  ==================================================================

A priming or frame pass starts when the ingest FIFO holds at least 16
words (``FIFO_START``) and the lane is enabled and not flushing. It is a
priming pass when the lane is not primed or when its first word follows a
gap. A pass that meets a gap word (section 2.2) after its first word is
abandoned: it feeds zeros to the transform and accumulates nothing, but it
still takes words from the FIFO on its usual schedule, up to its 32nd word,
and discards them, so that the FIFO cannot overflow behind it. A pass that
finds the FIFO empty when it needs a word is abandoned the same way but takes
no more words. In both cases the next pass primes, starting with the first
word left in the FIFO. With a gap met at word ``j`` of a pass at full rate,
words ``j`` to 31 of that pass are discarded, so the new sequence starts
``32 - j`` words after the gap. A gap after a frame's 32nd word leaves that
frame complete. While the lane is disabled and while it flushes (flush
passes take no words), the sequencer discards the FIFO's words as they
arrive. After an enable the FIFO keeps its words, and the priming pass
starts with the first word not discarded when the lane sees the enable (or
the flush ends). Discarded words are not counted as lost, so LANE_DROPPED
and the lost-word interrupt count only words that a full FIFO refuses while
frame or priming passes run.

The lane counts accumulated frames. When the count since the last sweep start
reaches INT_LEN and no sweep is in progress, the next frame starts a sweep: it
clears every bin's read flag and sets the count to 1. During a frame, each bin
whose flag is clear is read out and cleared if the readout queue has room at
that point of the pass; its flag is then set. When every flag is set the
sweep ends, and an end-of-sweep item follows the last bin on the readout
link. If INT_LEN frames have passed before a sweep ends, the next sweep starts
with the first frame whose pass starts after the sweep has ended.

A disable is a fall of the lane's enable from 1 to 0. After every disable
the pass in progress completes, and flush passes then run until a whole pass
finds no bin with M > 0, also when nothing has been accumulated since the
last flush. Each bin so handed over carries the ``flush`` flag and is written
with zeros. An end-of-sweep item follows, with ``flush`` set. The flush ends
any sweep in progress, sets every read flag and clears the frame count since
the last sweep start. The gated clock keeps running until that item has left
the lane. A later enable starts with a priming pass, also one that returns
before the pass in progress at the disable has ended. An enable during the
flush takes effect after it. A disable during the flush is served by it,
unless the flush has already queued its end-of-sweep item, in which case the
flush runs again. A lane that has not been enabled since a core reset sees
no disable and does not flush.

3.3 Gated clock
---------------

The sequencer keeps ``gate_en`` high while any of the following holds: a
pass is running, a frame is in the FFT or accumulator pipeline, the readout
queue is not empty, a window write is pending, the lane's core logic is in
reset. Window writes are performed only after the lane's initialization pass,
so the initialization cannot overwrite them. ``gate_en`` leaves the lane from a flop on the free clock and enables
the lane's regional clock gate at the top. The first gated edge follows the
sequencer's decision by at most two core cycles, and the sequencer raises
``gate_en`` two cycles ahead of a pass.

The following cycles of the free clock are exact, counted from the last
cycle of a pass as cycle 0. A window write that waits for the pass is issued
in cycle 10, once the pass has left the overlap buffer and the window, and
``stat_win_ack`` changes in cycle 16. A priming pass and an abandoned pass
accumulate nothing, and when nothing else holds the gated clock after one of
them, ``gate_en`` falls in cycle 187. A pass that finds the lane ready starts
in the cycle after the last cycle of the previous pass.

3.4 Read-after-write distance
-----------------------------

A bin's accumulator words are read in cycle ``k`` of a pass and written a
fixed number of cycles later (the read-add-write latency, at most 8 cycles).
The same bin is read next in cycle ``k`` of the next pass, at least 128 cycles
later. Because 128 exceeds the latency, no update can meet an in-flight update
of the same bin and the accumulators have no forwarding path. The testbench
asserts that no bank address is read while a write to it is pending.

3.5 Readout link
----------------

The link carries one item per transfer. The lane holds ``rd_valid``,
``rd_last`` and ``rd_data`` until the item is taken. The top copies all three
into a register beside the lane every core cycle and works from that copy:
it raises ``rd_ready`` for one cycle while the copy of ``rd_valid`` is high
and takes the copy of ``rd_data`` at that edge. ``rd_ready`` passes a
register beside the lane at the top and another at the lane's port, and the
lane removes the item at the edge after the second. The top asks again only
after a sample of the copy taken after the removal, so a link passes at most
one item every six core cycles. The copy keeps the wires across the die out
of one cycle's path from the lane's port to the arbiter. A bin item has
``rd_last`` low and the following fields in ``rd_data``.

=========  =========  ==============================
Bits       Field      Content
=========  =========  ==============================
131        flush      handed over by a flush pass
130:123    bin        bin number
122:112    M          frame count
111:77     S1         sum of P
76:18      S2         sum of P2
17:0       peak       largest ``P >> 6``
=========  =========  ==============================

An end-of-sweep item has ``rd_last`` high, ``flush`` in bit 131, the lane's
frame count at the end of the sweep (``stat_frames``, counted as in the
end-of-sweep record of section 4.3) in bits 31:0 and zeros elsewhere. Both ends
register the link.

4 Top level
===========

4.1 Units
---------

The top level contains the following units.

================  =================================================  =======================
Unit              Function                                           Memory
================  =================================================  =======================
Clock root        core/scan clock mux, divide-by-2 for axi_clk,      none
                  forwarded axi_clk_out, nine regional gates and
                  eight free-branch gates
Readout arbiter   round robin over eight links, one lane-bin every   flops
                  second cycle, gives up one slot to a waiting
                  memory access
Decision          section 2.7, floor and limit memories              SP 2048x39, SP 256x128
Record queue      256 records of two beats to AXI4-Stream            2 x SP 256x64
Register file     AXI4-Lite slave on axi_clk                         flops
================  =================================================  =======================

The floor memory holds ``{seeded, floor, duty}`` at address
``lane*256 + bin``. The limit memory holds the limits of one bin for all
lanes in one word, lane ``l`` in bits ``16l+15:16l``, at address ``bin``.

4.2 Decision slots
------------------

The floor memory is single-port, so each lane-bin takes a read and a write
slot, and the decision pipeline accepts one lane-bin every second core cycle.
When a register-file access to the floor or limit memory is waiting, the
arbiter gives up the next slot to it, but never two slots within 17, so the
pipeline keeps at least 16 of every 17 slots. An access to a lane-bin that is
in the pipeline waits until that lane-bin's write-back has passed.

4.3 Records
-----------

Every record is two 64-bit beats, the second with ``m_axis_tlast`` high. A
bin record is laid out as follows.

=====  ======  ==============================================
Beat   Bits    Field
=====  ======  ==============================================
0      63:60   type, 1
0      59:57   lane
0      56:49   bin
0      48      occupied
0      47      over_limit
0      46      partial
0      45      kurtosis_ok
0      44      over_floor
0      43:33   M
0      32:21   duty count after the update
0      20:3    peak
0      2:0     zero
1      63:29   S1
1      28:3    floor after the update
1      2       seeded after the update
1      1:0     zero
=====  ======  ==============================================

An end-of-sweep record is laid out as follows.

=====  ======  ==============================================
Beat   Bits    Field
=====  ======  ==============================================
0      63:60   type, 2
0      59:57   lane
0      56      flush (the sweep was ended by a flush)
0      55:40   sweep number of this lane, from 0 after reset,
               one more for every end-of-sweep record made,
               flush records and dropped records included,
               modulo 65536
0      39:24   records of any lane dropped since the last
               queued end-of-sweep record, saturating at 65535
0      23:0    zero
1      63:32   the lane's frame count at the end of the sweep:
               it counts the frame in which the sweep's last
               bin was read, and may count the next frame when
               frames run back to back
1      31:0    zero
=====  ======  ==============================================

The record queue holds 256 records, and a two-entry register slice at the
stream port holds the beats of one more, so a stalled stream holds up to 257
records. A record that finds the queue full is
dropped whole and counted in the DROPPED_RECORDS register and in the
dropped-record field of the next end-of-sweep record that is queued. The
AXI4-Stream never stalls the decision pipeline.

5 Sizes and margins
===================

5.1 Rates
---------

A lane receives 983.04 MS/s, 128 new samples every 130.2 ns (191.4 core
cycles). A frame pass takes 128 core cycles (87.1 ns), so a lane is busy about
67% of the time and completes one transform every 128 core cycles while it
runs.

5.2 Widths
----------

The longest integration is 1023 frames. At full rate a lane hands a bin to
the arbiter at least every 17 core cycles (eight lanes, one lane-bin every
second cycle, 16 of 17 slots), so at least 11 bins per frame period, and a
sweep of 256 bins ends within about 23 frame periods on average. A bin is
read at most about 23 frames after its sweep starts, so M stays near
1023 + 23 = 1046. A floor initialization after a POWER_SHIFT write takes no
lane-bin for up to 2070 cycles, about 11 frame periods, and starts only 4608
cycles after the previous one ended, more than the whole drain of section
5.4. A sweep therefore waits for one initialization at most, whatever the
rate of POWER_SHIFT writes, and ends within about 34 frame periods of its
start. Two reads of a bin are at most an integration and a sweep apart, so M
stays below 1023 + 34 = 1057, and below 34 + 1 + 34 = 69 while sweeps run
back to back. The widths below hold for any sweep that ends within 1024
frames of its start, a wide margin over the drain rate. With P below
``2^24``, S1 stays below ``1057 * 2^24 < 2^35`` and S2 below
``1057 * 2^48 < 2^59``. The peak keeps the top 18 bits of P, so that
``{S1, M, peak}`` fills one 64-bit word.

5.3 Ingest FIFO
---------------

A frame reads word ``j`` (0 to 31) of its new samples in cycle ``4j`` of its
pass. Words arrive every 4.069 ns (5.98 core cycles) and the write pointer is
seen on the read side about 9 core cycles after a write. Word 31 is read in
cycle 124, when about 19 more words have been seen, so a pass that starts with
13 words buffered never runs dry. The start threshold is 16 words. Occupancy
then stays below 16 + 3 words, and the FIFO holds 32 words.

5.4 Drain
---------

Eight lanes at full rate produce 2048 lane-bins per integration. At one
lane-bin every second cycle and 16 of 17 slots, the drain takes
``2048 * 2 * 17 / 16 = 4352`` core cycles, or 23 frame periods. An
integration of 23 frames or more is drained as fast as it is produced. With
a shorter one, sweeps run back to back and bins hold more frames each.

The drain rate needs every lane's readout queue to keep its link supplied
while the eight lanes pass in step. The arbiter then serves a lane once
every 16 core cycles, 12 times in a frame period of 191.4 cycles. A lane's
accumulators take a queue entry only while a frame pass reaches a bin not
yet read. None is taken in the 63 cycles between passes, and late in a
sweep, when the bins at the start of each pass have been read, none until
the pass reaches the first unread bin. A lane can so go most of a frame
period without adding an item, and its queue must hold the 12 items that
the arbiter takes meanwhile. One more entry is kept free for the
end-of-sweep item, and one covers the credit loop: a taken item frees its
entry only after the arbiter's ready register, the register beside the lane
and the lane's port register, and the bin then granted needs about 11 cycles
to reach the arbiter's buffer. The queue therefore holds 14 items of 133
bits besides its output register.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The clocks are listed in the following table (uncertainty as hold, setup).

=====================  =========================================  ========  ===========  =====
Clock                  Source                                     Period    Uncertainty  Mode
=====================  =========================================  ========  ===========  =====
core_clk               port core_clk                              680 ps    8, 20 ps     func
axi_clk                clock root gate, core_clk edges 1, 2, 5    1360 ps   8, 40 ps     func
axi_clk_out            axi_clk forwarded on port axi_clk_out      1360 ps   8, 40 ps     func
lane_clk0 to 7         ports of the same names                    4069 ps   8, 100 ps    func
scan_clk               port scan_clk                              10 ns     8, 100 ps    shift
axi_clk, axi_clk_out   scan_clk through the open divider gate     10 ns     8, 100 ps    shift
=====================  =========================================  ========  ===========  =====

axi_clk is made by a toggle flop that enables a clock gate, so its edges
coincide with core_clk edges and its duty cycle is 25%. Paths between
core_clk and axi_clk are timed. The lane clocks are asynchronous to the core
clock and to each other. In ``shift`` mode ``test_mode`` and ``scan_en`` are
1, every clock gate is held open and every flop is clocked by scan_clk.

6.2 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer in the domain. Other registers take
synchronous resets. The divider's toggle flop is cleared synchronously from a
copy of core_rst_n whose assertion and release both pass a two-flop core_clk
synchronizer, so that axi_clk stops only after a whole pulse. The reset
lengths and the effect of each reset alone are given in the interface
specification.

6.3 Scan
--------

Each lane has four scan chains on its own scan ports, and the top has four
of its own, so the block has 36 chains on ports ``scan_in`` and
``scan_out`` (lane N on bits 4N+3 to 4N, the top on bits 35 to 32). The
chains of a level are balanced to within one flop. The lane's about 22,700
scan flops give chains of about 5,690 flops, and the top's about 13,450 give
about 3,360. All 36 chains shift together, so a pattern is loaded in as
many scan_clk cycles as the longest chain has flops while the previous one
is unloaded: about 5,690 cycles, or 56.9 us at the 100 MHz scan clock. The
measured lengths of each run stand in its run record.

In ``shift`` mode every reset synchronizer passes its reset input straight
to its output, so that every reset net follows a reset port. The tester
holds the reset ports inactive during shift, and the shift constraints hold
them by case analysis. Chains cross between clock trees through lockup
latches, and no chain ends on the first stage of a synchronizer.

With ``test_mode`` high and ``scan_en`` low the design captures as in
function mode, with every flop on scan_clk, axi_clk equal to scan_clk, every
clock gate open and every reset synchronizer bypassed, so each reset
reaches its registers straight from its port. Counting cycle n as the scan_clk
period that begins with the nth rising edge after the release of
``core_rst_n``, each lane's initialization pass runs in cycles 1 to 128. The
lane's status reaches the register file through three registers on that one
clock, so a STATUS read whose address handshake is taken at the end of cycle
T returns the parked bits of cycle T - 2, and a window write is answered
(``s_axil_bvalid`` high) four cycles after the lane's ``stat_win_ack``
changes.

6.4 Port timing
---------------

Each port budget counts from the reference point that the following table
gives for its interface and mode.

=====================================  =====  ==================================================
Ports                                  Mode   Reference
=====================================  =====  ==================================================
``lane_dataN``, ``lane_validN``        func   ``lane_clkN`` pin
``s_axil_*``, ``irq``                  both   ``axi_clk_out`` pin
``m_axis_*``, ``scan_en``, scan ports  func   mean arrival of core_clk at the top's registers
Every other timed port                 shift  mean arrival of scan_clk at the top's registers
=====================================  =====  ==================================================

The chip's AXI4-Lite master is clocked by ``axi_clk_out`` in both modes. In
``shift`` the divider's gate is held open, so ``axi_clk_out`` forwards
scan_clk from a leaf beside the register file's port flops, and the master's
edge follows that pin and not the block's mean scan_clk arrival. The mean
over the whole block is set by the lanes' deeper trees and lies well after
the AXI branch. Timed against it, the outputs would be asked for hold delay
that the master does not need, and the inputs' hold would be judged
against an edge later than the master's.

A mean arrival counts over the top's own registers, whose clock reaches the
registers behind the AXI4-Stream and the scan ports' buffers, and which the
top's timing views give the chip. The lanes' registers drive none of these
ports. Over the whole block their deeper trees would set the mean, which
lies about 80 ps (func) and 100 ps (shift) after the stream slice's clock
at the fast corner but only about 16 ps after it at the slow corner, and no
delay on the AXI4-Stream outputs could then meet both their hold and their
functional setup.

Inside each partition the link ports (``lane_data`` and ``lane_valid``)
count from the partition's clock pin in both modes: from ``lane_clk`` in
``func`` and from the scan_clk edge at ``core_clk_free`` in ``shift``, with
a minimum delay of 0 ps. In ``shift`` the ingest registers are clocked
through the ingest clock mux, about 270 ps after the clock pin at the fast
corner, while the top launches the link at its own mean arrival, about
70 ps after the lane pins. Counted from the partition's mean arrival, the
link's hold would then be judged against a later launch than the top's,
and the partition's hold repair would leave it short. Counted from the pin,
the partition takes the whole hold requirement of its ingest registers
itself, and the top needs no delay on the link.

7 Floorplan and clocking
========================

The die is a rectangle of about 3:1. The eight partitions stand in one row
just above the south edge, lane 0 at the west, each above its ingest pins,
in the same orientation, with 12 um channels. A top-level strip of about 8 um
along the south edge holds the ingest port buffers. The top's logic occupies
a north strip across the full width and a spine between lanes 3 and 4 that
holds the four top memories and the decision pipeline, under the core_clk,
AXI4-Lite and AXI4-Stream pins. Inside a partition data flows from south to
north: the ingest FIFO at the south edge, the overlap and window memories
above it, the FFT with its delay memories in the middle, and the accumulator
banks at the north beside the readout and clock pins.

The clock trunk runs from the core_clk pin at the north centre through the
root mux and then as a balanced tree along the north strip to one tap per
lane and one for the top's logic. At each lane tap the gated branch passes
the lane's regional gate and the free branch passes an always-enabled gate of
the same cell, so that both pins arrive together. ``axi_clk_out`` is driven
from a leaf of the axi_clk tree whose arrival is within 30 ps of the register
file's port flops, because a tap at the root would leave the AXI4-Lite
outputs short of setup and the inputs short of hold.

The trunk is routed in a step of its own after placement, before any
signal net: the root net, every net from the trunk's buffers to the gates'
inputs, the gates' outputs to the lane pins, and the chain to the top's tap
and the divider's gate. Horizontal runs lie on M6 and drops on M5, with pin
access below, and no trunk wire lies on M7, because the root and the
decision gate stand under the reserved M7 band at the die's centre. Each tap
stands midway between its two lanes' pins and each buffer above it midway
between its taps. The buffers of the east half are flipped about their
vertical axes and the two half buffers stand on either side of the root
buffer, so that each leg of the west half mirrors its east twin in length
and layer. The wires keep the layers' default width with twice the normal
spacing. M6 takes only widths of 32 nm or 160 nm and more, and wide wires
that narrow at the cells' pins break the rule that M6 shapes be rectangles.
Once routed, the trunk's nets and cells are held, so that repair and the
routing of the signal nets leave them as they are. Each net's wire by layer
stands in the trunk report beside that of its mirror image. The trunk is
designed to keep the sixteen lane pins within about 15 ps of each other at
both corners in both modes, well inside the 25 ps budget, so that a change
of placement elsewhere does not undo it.

The clock budgets are given in the following table.

===================================  ===========================================
Segment                              Budget
===================================  ===========================================
core_clk pin to partition pins       330 ps, all sixteen pins within 25 ps
Partition pin to any flop            280 ps, skew 60 ps
Total insertion                      650 ps (765 ps for axi_clk flops)
Block skew                           120 ps, on flat timing of both levels
===================================  ===========================================

A 680 ps cycle at the slow corner leaves about 430 ps of logic and wire per
stage after 20 ps uncertainty, 60 ps of skew, derates and the scan flop's
clock-to-output and setup (about 85 and 34 ps in RVT). Stages are designed to
that figure. Every memory output is registered before any logic, and every
memory input is driven from a flop.
