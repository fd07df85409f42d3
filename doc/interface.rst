..
   ----------------------------------------------------------------------------
   interface.rst : ports, registers, resets and ordering rules
   ----------------------------------------------------------------------------

=====================================
Kampen-SKT interface specification
=====================================

1 Top-level ports
=================

The ports of ``skt_top`` are listed in the following table. Edges refer to the
die.

=========================  =====  ======  =============  ======  ===========================================
Port                       Dir    Width   Clock          Edge    Function
=========================  =====  ======  =============  ======  ===========================================
core_clk                   in     1       -              north   core clock, 1.47 GHz
core_rst_n                 in     1       async          north   core reset, active low
axi_rst_n                  in     1       async          north   register-file reset, active low
axi_clk_out                out    1       -              north   forwarded axi_clk, clocks the AXI4-Lite master
s_axil_awaddr              in     16      axi_clk_out    north   write address
s_axil_awvalid             in     1       axi_clk_out    north
s_axil_awready             out    1       axi_clk_out    north
s_axil_wdata               in     32      axi_clk_out    north
s_axil_wstrb               in     4       axi_clk_out    north
s_axil_wvalid              in     1       axi_clk_out    north
s_axil_wready              out    1       axi_clk_out    north
s_axil_bresp               out    2       axi_clk_out    north
s_axil_bvalid              out    1       axi_clk_out    north
s_axil_bready              in     1       axi_clk_out    north
s_axil_araddr              in     16      axi_clk_out    north   read address
s_axil_arvalid             in     1       axi_clk_out    north
s_axil_arready             out    1       axi_clk_out    north
s_axil_rdata               out    32      axi_clk_out    north
s_axil_rresp               out    2       axi_clk_out    north
s_axil_rvalid              out    1       axi_clk_out    north
s_axil_rready              in     1       axi_clk_out    north
irq                        out    1       axi_clk_out    north   interrupt, active high, level
m_axis_tdata               out    64      core_clk       north   record beats
m_axis_tvalid              out    1       core_clk       north
m_axis_tready              in     1       core_clk       north
m_axis_tlast               out    1       core_clk       north   second beat of a record
lane_clkN (N = 0 to 7)     in     1       -              south   link clock of lane N, 245.76 MHz
lane_rst_nN                in     1       async          south   ingest reset of lane N, active low
lane_dataN                 in     128     lane_clkN      south   four samples, oldest in the low bits
lane_validN                in     1       lane_clkN      south   lane_dataN holds a word
scan_clk                   in     1       -              north   scan shift clock, 100 MHz
test_mode                  in     1       static         north   1 in scan shift: gates open, scan_clk selected
scan_en                    in     1       scan_clk       north   1 in scan shift
scan_in                    in     36      scan_clk       north   chain inputs, lane N on 4N+3:4N, top on 35:32
scan_out                   out    36      scan_clk       north   chain outputs, in the same order
=========================  =====  ======  =============  ======  ===========================================

The lane inputs have no backpressure. The AXI4-Lite port follows the AXI4-Lite
protocol with one outstanding transaction per channel. The AXI4-Stream outputs
are driven directly from the flops of a two-entry register slice, the only
load of m_axis_tready, and the first beat of a record queued into an empty
queue is valid on the port six core_clk cycles later. Port timing budgets
are given in the specification's constraints.

2 Lane partition ports
======================

The ports of ``skt_lane`` are listed in the following table. ``core_clk_free``,
``core_clk_gated`` and ``gate_en`` sit at the centre of the north edge, the
ingest pins on the south edge, all others on the north edge.

==================  =====  =====  ===============  ==================================================
Port                Dir    Width  Clock            Function
==================  =====  =====  ===============  ==================================================
core_clk_free       in     1      -                free core clock: sequencer, FIFO read side
core_clk_gated      in     1      -                gated core clock: everything else
lane_clk            in     1      -                link clock, FIFO write side
core_rst_n          in     1      async            core reset
lane_rst_n          in     1      async            ingest reset
lane_data           in     128    lane_clk         samples
lane_valid          in     1      lane_clk         word valid
gate_en             out    1      core_clk_free    enable of the lane's regional gate
cfg_enable          in     1      core_clk_free    lane enabled
cfg_int_len         in     10     core_clk_free    frames per integration, 2 to 1023
cfg_power_shift     in     5      core_clk_gated   P shift
cfg_win_req         in     1      core_clk_free    toggles to request a window write
cfg_win_addr        in     8      core_clk_free    coefficient index n
cfg_win_data        in     16     core_clk_free    coefficient w[n]
stat_win_ack        out    1      core_clk_free    follows cfg_win_req once the write is done
rd_valid            out    1      core_clk_gated   readout item valid
rd_ready            in     1      core_clk_gated   top accepts the item
rd_last             out    1      core_clk_gated   end-of-sweep item
rd_data             out    132    core_clk_gated   item fields (specification, readout link)
stat_frames         out    32     core_clk_free    frames accumulated since core reset, wraps
stat_dropped        out    8      core_clk_free    ingest words lost to a full FIFO, saturates at 255
stat_lost           out    2      core_clk_free    the same words in a two-bit Johnson count, wraps
stat_parked         out    1      core_clk_free    the gated clock is off
test_mode           in     1      static           scan shift
scan_en             in     1      scan_clk         scan enable
scan_in             in     4      scan_clk         chain inputs
scan_out            out    4      scan_clk         chain outputs
==================  =====  =====  ===============  ==================================================

A window write follows a four-phase toggle handshake. The top sets
``cfg_win_addr`` and ``cfg_win_data``, then inverts ``cfg_win_req``. The lane
writes the coefficient and sets ``stat_win_ack`` equal to ``cfg_win_req``.
The top changes neither address nor data while the two differ.

3 Registers
===========

Registers are 32 bits wide at word-aligned byte addresses. An address with
bits 1:0 other than 0 is unmapped. Unlisted bits read as zero and ignore
writes. A write to a read-only register is answered OKAY and changes nothing.
A write with ``s_axil_wstrb`` other than 4'hF, an access to an unmapped
address and a window write to an enabled lane are answered SLVERR and change
nothing. A read answered SLVERR returns zero. The register map is given in the
following table.

==============  ===============  ======  ==========  ==========================================================
Address         Name             Access  Reset       Content
==============  ===============  ======  ==========  ==========================================================
0x0000          ID               RO      0x534B5401  block identifier and version
0x0004          LANE_ENABLE      RW      0x00        bit N enables lane N
0x0008          INT_LEN          RW      64          [9:0] frames per integration; a write below 2 stores 2
0x000C          POWER_SHIFT      RW      16          [4:0] right shift of the power; a write clears the floors
0x0010          KURT_LO          RW      0x170A      [15:0] lower kurtosis threshold, 14 fraction bits
0x0014          KURT_HI          RW      0xB000      [15:0] upper kurtosis threshold, 14 fraction bits
0x0018          POWER_THR        RW      0x2000      [15:0] power test factor over the floor, 12 fraction bits
0x001C          LIMIT_SHIFT      RW      8           [3:0] left shift applied to limits
0x0020          FLOOR_STEP       RW      6           [3:0] floor update step, 2^-FLOOR_STEP
0x0024          STATUS           RO      -           [0] memory initialization done, [15:8] lane N parked,
                                                     [23:16] lane N has lost ingest words
0x0028          DROPPED_RECORDS  RO/W    0           [31:0] records dropped, saturating; any write clears
0x002C          IRQ_ENABLE       RW      0           [0] record dropped, [1] ingest words lost, [2] end of sweep
0x0030          IRQ_STATUS       W1C     0           same bits; irq is high while any enabled bit is set
0x0040 + 4N     LANE_FRAMES N    RO      0           frames accumulated by lane N since core reset
0x0060 + 4N     LANE_DROPPED N   RO      0           [7:0] ingest words lost by lane N, saturating
0x1000 + ...    WINDOW           WO      65535       0x1000 + N*0x400 + n*4: [15:0] w[n] of lane N
0x4000 + ...    LIMIT            RW      0xFFFF      0x4000 + (N*256 + b)*4: [15:0] limit of lane N, bin b
0x8000 + ...    FLOOR            RW      unseeded    0x8000 + (N*256 + b)*8: word 0 and word 1 of the entry
==============  ===============  ======  ==========  ==========================================================

Reads of the WINDOW range return zero with OKAY. A limit of 0xFFFF means no
limit. The floor entry of lane N, bin b is reached through two words. Word 0
(offset 0) is ``{5'b0, seeded, floor[25:0]}`` and word 1 (offset 4) is
``{20'b0, duty[11:0]}``. A read of word 0 takes a snapshot of the whole entry
and returns its first part; a read of word 1 returns the duty count of the
last snapshot. A write of word 1 stores the duty count in a staging register;
a write of word 0 writes ``{seeded, floor}`` with the staged duty count as
one entry. The staging register is 0 after ``axi_rst_n``.

The interrupt status bits are set by the following events: bit 0 when a
record is dropped, bit 1 when any lane loses an ingest word, bit 2 when an
end-of-sweep record is queued.

Bit 1 is set also by words lost after LANE_DROPPED has saturated, because
each lane passes a wrapping count of its lost words as well. The register
file takes a step of either count as the event while LANE_DROPPED is
nonzero, so a lane or core reset, which returns both to zero, raises none.
A loss is seen while fewer than four words can be lost in one axi_clk
period, that is for lane clock periods above a third of the axi_clk period
(453 ps against 1360 ps).

A write to POWER_SHIFT, of any value and the present one included, starts an
initialization of the floor memory: every floor entry returns to unseeded with
a floor and a duty count of 0. Limits are kept. A write made while a pass is
pending or running is answered and absorbed by that pass. The floor
initialization starts only once 4608 core cycles have passed since the
previous one of a POWER_SHIFT write ended, and the decision pipeline takes
lane-bins as usual during that rest. It then lets the lane-bins it holds write
back, writes the 2048 floor entries and takes no lane-bin until it has
finished, within 2070 core cycles of the write's response or of the end of the
rest, whichever is later. The lanes keep their bins queued meanwhile, so none
is lost and their M grows. STATUS bit 0 is low from the write's response until
the pass ends, and register-file accesses to the floor memory are held without
a response until then, as after a core reset. Limit accesses are served during
the rest and the pass. The write is answered once the decision pipeline has
taken the request. The lanes apply the new value at the power stage, so every
frame whose bins reach the power stage after the value has reached the lane
uses it, frames already in the transform included, and an integration in
progress at the write sums powers of both values.

The register file takes a write's address and data in the same cycle, once
both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high. It raises
``s_axil_bvalid`` at the first axi_clk edge after the edge that completes
those handshakes, and ``s_axil_rvalid`` at the second edge after a read's
address handshake. A POWER_SHIFT write raises ``s_axil_bvalid`` up to three
edges later, and an access to the floor or limit memory takes the time given
in section 6. A window write to a disabled lane waits for at most one pass in
progress and the 16 cycles of the specification, section 3.3, so
``s_axil_bvalid`` rises within 80 axi_clk cycles of its handshake. The lanes
act on a LANE_ENABLE write from the fourth core_clk edge after its handshake.
LANE_FRAMES N, LANE_DROPPED N and STATUS bits 23:8 pass a register beside the
lane, a register of the top's status stage and a register on axi_clk beside
the register file before the read multiplexer, so a read returns the lane's
value of up to five core cycles before the read word is taken.

4 Resets
========

Each reset is asserted asynchronously and released synchronously in its
domain. Its minimum length is given in the following table, with the clocks
that must run during it.

==============  ===========================================  ============================================
Reset           Minimum length                               Clears
==============  ===========================================  ============================================
core_rst_n      16 core_clk cycles                           top core logic, every lane's core logic,
                                                             both sides of every ingest FIFO, the divider
axi_rst_n       8 core_clk cycles (core_rst_n high)          register file and AXI4-Lite slave
lane_rst_nN     4 lane_clkN cycles and 16 core_clk cycles    both sides of lane N's ingest FIFO
==============  ===========================================  ============================================

A transfer is a floor or limit read or write, or a window write, between the
register file and the core. Its fields (lane, address, data and direction)
are loaded into registers when the register file decodes the transaction and
are held until the core side acknowledges the transfer's request. The
transfer is in flight from that request to the acknowledge. A reset of one
domain alone has the following effects on the others.

* ``core_rst_n``: axi_clk and axi_clk_out stop after a whole pulse, within
  three core cycles of the assertion, and restart after the release. The
  register file keeps its contents, but no AXI4-Lite transfer can complete
  while axi_clk is stopped, so the integration must start AXI4-Lite traffic
  only after the release. The core takes nothing from the register file
  until the register file, out of its own reset, has answered the core's
  notice of the reset, a few core cycles after axi_clk restarts: until then
  every lane counts as disabled, the configuration registers as at their
  reset values, and no transfer is requested. Lanes enabled before the reset
  resume then. With axi_rst_n asserted as well, as at power-up, no value that
  the register file held before axi_rst_n reached it is acted on. After the
  release the initialization pass rewrites
  every limit to 0xFFFF and every floor entry to unseeded with a duty count of
  0, and each lane zeroes its accumulators and sets its window to 65535.
  Register-file accesses to the floor and limit memories are held without a
  response until the initialization has finished (STATUS bit 0). The register
  file serves one access at a time, so an access to another register waits
  behind a held one; software should read STATUS bit 0 before its first memory
  access. Records in the queue are lost. ``m_axis_tvalid`` falls at the first
  core_clk edge after the assertion, so a beat presented then may still be
  taken there. A record cut after its first beat is not completed, and the
  stream resumes with a whole record after the release, so the DMA's stream
  input is to be reset with core_rst_n. A transfer in flight is not made,
  because the memories and windows are initialized after the release. The
  register file answers it with SLVERR once axi_clk runs again, and a read so
  answered returns zero. A transfer decoded but not yet requested is requested
  after the release and made as usual. A POWER_SHIFT write waiting for its
  response is answered OKAY, since the initialization after the release clears
  the floors as well.
* ``axi_rst_n``: LANE_FRAMES, LANE_DROPPED and STATUS bits 23:8 show the
  core's state and keep it. Every other register returns to its reset value,
  so every enabled lane is disabled and flushes, and AXI4-Lite ports accept
  nothing until the release. Memories keep their contents. A transfer in
  flight is completed by the core side with its fields as loaded, so the
  addressed word is written whole (or read and discarded) and no other memory
  word changes. No AXI4-Lite response is given for it, and after the release
  the register file accepts no transaction until its acknowledge has returned.
  A transfer decoded but not yet requested is dropped. A POWER_SHIFT write cut
  before its response restarts the floor initialization only if the decision
  pipeline had taken the request.
* ``lane_rst_nN``: both sides of lane N's ingest FIFO are held empty, lane
  words are ignored, and a frame in progress is abandoned as at a gap. The
  lane primes again after the release. LANE_DROPPED of lane N and its bit in
  STATUS return to zero. Other lanes are not affected.

While a lane's core logic is in reset its ``gate_en`` is 1, so that its gated
logic receives clocks and sees the reset.

5 Ordering rules
================

Requests that can meet on one address or resource are ordered as follows.

============================================  ==============================================================
Case                                          Outcome
============================================  ==============================================================
Floor write against the decision pipeline     If the pipeline has read the entry and not yet written it
on the same entry                             back, the write waits for the write-back and then replaces
                                              the entry; the written value stands. Otherwise the pipeline
                                              reads the written entry.
Floor read against the pipeline               The snapshot is taken before the pipeline reads the entry or
                                              after its write-back, never between.
Limit write against the pipeline              A decision uses the limit held when the pipeline reads it;
                                              order against a decision in flight is free.
Threshold change against the pipeline         Each of INT_LEN (for the partial test), KURT_LO, KURT_HI,
                                              POWER_THR, LIMIT_SHIFT and FLOOR_STEP is read at its own
                                              decision stage, within 32 core cycles after the arbiter
                                              takes the lane-bin. Records leave in the order of decision,
                                              so after a write of one of these registers, or axi_rst_n,
                                              the records judged with its earlier value all leave before
                                              the first record judged with its later value.
Memory access while the pipeline is full      The access takes the next slot given up by the arbiter, and
                                              its response follows the address handshake within 64 core
                                              cycles (section 6).
Memory access before initialization ends      Held without a response until initialization has finished,
                                              then performed as above. During the floor initialization
                                              of a POWER_SHIFT write only floor accesses are held.
POWER_SHIFT write against the pipeline        Lane-bins taken before the pass starts, also during its rest,
                                              are decided and written back before the first floor entry is
                                              cleared. The next lane-bin is taken after the pass and reads
                                              an unseeded entry, unless a floor write presented after the
                                              POWER_SHIFT response has replaced it.
Window write to an enabled lane               SLVERR, no write.
Window write to a disabled lane               Performed before the response, even while a flush runs.
Write and read presented together             (``s_axil_awvalid``, ``s_axil_wvalid`` and ``s_axil_arvalid``
                                              high in one cycle) The write is performed first. A read
                                              presented while a write has only its address or only its
                                              data valid is performed first.
Record with the queue full                    Dropped whole and counted.
Lane disabled during a frame                  The frame completes and is accumulated, then the lane
                                              flushes.
Lane enabled during its flush                 The flush completes, then the lane primes.
Lane disabled and enabled again before the    The pass completes and the lane flushes, then primes.
pass in progress ends
Lane disabled with no frame accumulated       The lane flushes and queues a flush end-of-sweep record.
since its last flush
Lane disabled again during its flush          The flush serves it, unless it has queued its end-of-sweep
                                              item; the flush then runs again.
============================================  ==============================================================

6 Memory access time
====================

A register-file access to the floor or limit memory passes the following
steps, with their longest durations in core cycles.

==============================================  ======
Step                                            Cycles
==============================================  ======
Request crossing into the core clock domain     5
Write-back of the same lane-bin in flight       16
Wait for a slot given up by the arbiter         34
Memory read or write through its wrapper        4
Response crossing back to axi_clk               4
==============================================  ======

The sum, 63 core cycles, is rounded to a bound of 64 core cycles from the
access's handshake (section 3) to the response.
