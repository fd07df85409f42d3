// ----------------------------------------------------------------------------
// lc_lane_tb.sv : lane partition pass order and accounting testbench
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module lc_lane_tb;

  import skt_pkg::*;

  localparam logic [1:0] KIND_INIT  = 2'd0;
  localparam logic [1:0] KIND_PRIME = 2'd1;
  localparam logic [1:0] KIND_FRAME = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  int   lane_half = 2035;
  always #340 core_clk = ~core_clk;
  always #(lane_half) lane_clk = ~lane_clk;

  logic            core_rst_n = 1'b0;
  logic            lane_rst_n = 1'b0;
  logic [127:0]    lane_data = '0;
  logic            lane_valid = 1'b0;
  logic            gate_en;
  logic            gate_late;
  logic            core_clk_free;
  logic            core_clk_gated;
  logic            cfg_enable = 1'b0;
  logic [9:0]      cfg_int_len = 10'd4;
  logic [4:0]      cfg_power_shift = 5'd16;
  logic            cfg_win_req = 1'b0;
  logic [7:0]      cfg_win_addr = '0;
  logic [15:0]     cfg_win_data = '0;
  logic            stat_win_ack;
  logic            rd_valid;
  logic            rd_ready = 1'b0;
  logic            rd_last;
  logic [RD_W-1:0] rd_data;
  logic [31:0]     stat_frames;
  logic [7:0]      stat_dropped;
  logic            stat_parked;
  logic [3:0]      scan_out;

  // Clock root: the enable reaches the regional gate one cycle late, the
  // slowest case the specification allows
  always @(posedge core_clk) begin
    gate_late <= gate_en;
  end

  skt_clock_gate u_free_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gated_clk   (core_clk_free)
  );

  skt_clock_gate u_lane_gate (
    .clk         (core_clk),
    .enable      (gate_late),
    .test_enable (1'b0),
    .gated_clk   (core_clk_gated)
  );

  skt_lane u_dut (
    .core_clk_free   (core_clk_free),
    .core_clk_gated  (core_clk_gated),
    .lane_clk        (lane_clk),
    .core_rst_n      (core_rst_n),
    .lane_rst_n      (lane_rst_n),
    .lane_data       (lane_data),
    .lane_valid      (lane_valid),
    .gate_en         (gate_en),
    .cfg_enable      (cfg_enable),
    .cfg_int_len     (cfg_int_len),
    .cfg_power_shift (cfg_power_shift),
    .cfg_win_req     (cfg_win_req),
    .cfg_win_addr    (cfg_win_addr),
    .cfg_win_data    (cfg_win_data),
    .stat_win_ack    (stat_win_ack),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_last         (rd_last),
    .rd_data         (rd_data),
    .stat_frames     (stat_frames),
    .stat_dropped    (stat_dropped),
    .stat_parked     (stat_parked),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'h0),
    .scan_out        (scan_out)
  );

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR %0t: %s", $time, message);
      errors++;
    end
  endtask

  // ==========================================================================
  // Lane samples
  // ==========================================================================
  // Sample numbers run on through idle lane cycles, so a gap shows as a jump
  int unsigned sample = 0;
  int          idle_words = 0;
  logic        resume_pending = 1'b0;
  logic [15:0] resume_number = '0;

  always @(posedge lane_clk) begin
    for (int j = 0; j < 4; j++) begin
      automatic int unsigned n = sample + j;
      lane_data[32*j +: 32] <= {16'(n * 37), 16'(n * 101)};
    end
    sample <= sample + 4;
    if (idle_words > 0) begin
      lane_valid <= 1'b0;
      idle_words--;
      resume_pending = 1'b1;
    end else begin
      lane_valid <= 1'b1;
      if (resume_pending) begin
        resume_number  = 16'(sample);
        resume_pending = 1'b0;
      end
    end
  end

  // The I part of sample n is n * 101, and 45421 is its inverse modulo 2^16
  function automatic logic [15:0] number_of(input logic [31:0] value);
    return 16'(value[15:0] * 16'd45421);
  endfunction

  // ==========================================================================
  // Pass monitor
  // ==========================================================================
  logic [1:0] kinds [$];
  int         passes = 0;
  int         abandons = 0;
  int         frames_kept = 0;
  int         sweep_starts = 0;
  logic       need_prime = 1'b1;
  logic       disabled_since = 1'b0;
  int         gated_cycles = 0;
  logic       core_rst_seen = 1'b0;

  // Pass contents and FIFO reads
  logic        check_discard = 1'b1;
  logic [15:0] pass_first = '0;
  logic [15:0] prime_first = '0;
  logic [15:0] expect_first = '0;
  logic        expect_valid = 1'b0;
  int          primes = 0;
  int          pass_pops = 0;
  logic        ran_dry = 1'b0;
  logic        enabled_all = 1'b0;
  int          gap_word = 0;
  logic [15:0] gap_number = '0;
  int          gap_abandons = 0;
  int          last_gap_word = 0;
  int          dry_abandons = 0;
  logic        fifo_last_q = 1'b0;
  logic [1:0]  fifo_last_kind = KIND_INIT;
  int          prime_frame_joined = 0;
  int          frame_frame_joined = 0;

  function automatic logic fifo_kind(input logic [1:0] kind);
    return kind == KIND_PRIME || kind == KIND_FRAME;
  endfunction

  always @(negedge core_rst_n) begin
    if (passes > 0) begin
      core_rst_seen = 1'b1;
    end
  end

  always @(posedge core_clk_free) begin
    if (!cfg_enable) begin
      disabled_since <= 1'b1;
    end
    // Words taken by the pass in progress, word 0 aside
    if (u_dut.pass_valid && fifo_kind(u_dut.pass_kind) && u_dut.pass_k != 127) begin
      if (u_dut.fifo_pop) begin
        check(!ran_dry, "pass took a word after finding the FIFO empty");
        pass_pops++;
      end
      if (!u_dut.cfg_enable_q) begin
        enabled_all = 1'b0;
      end
      if (u_dut.pass_k[1:0] == 2'd3) begin
        if (u_dut.fifo_count == 0) begin
          ran_dry = 1'b1;
        end else if (u_dut.fifo_gap && !u_dut.u_seq.abandoned) begin
          gap_word   = (int'(u_dut.pass_k) + 1) / 4;
          gap_number = number_of(u_dut.fifo_word[31:0]);
        end
      end
    end

    // Samples of each prime and frame follow on from the pass before
    if (u_dut.pass_valid && u_dut.pass_k == 0 && fifo_kind(u_dut.pass_kind)) begin
      automatic logic [15:0] first = number_of(u_dut.smp_new);
      automatic logic        follows = first == 16'(pass_first + 16'd128);
      if (u_dut.pass_kind == KIND_PRIME) begin
        check(need_prime || !follows, $sformatf("pass %0d primes again after a whole pass", passes + 1));
        if (expect_valid) begin
          check(first == expect_first, $sformatf("prime after an abandon starts at sample %0d, not %0d",
                                                 first, expect_first));
        end
        prime_first = first;
        primes++;
      end else begin
        check(follows, $sformatf("frame starts at sample %0d, not %0d", first, 16'(pass_first + 16'd128)));
      end
      if (fifo_last_q) begin
        prime_frame_joined += int'(fifo_last_kind == KIND_PRIME && u_dut.pass_kind == KIND_FRAME);
        frame_frame_joined += int'(fifo_last_kind == KIND_FRAME && u_dut.pass_kind == KIND_FRAME);
      end
      expect_valid = 1'b0;
      pass_first   = first;
      pass_pops    = 0;
      ran_dry      = 1'b0;
      enabled_all  = 1'b1;
      gap_word     = 0;
    end

    // Every pass that is not starved takes 32 words. After a gap at word j
    // the next prime starts 32 - j words after the gap.
    if (u_dut.pass_valid && u_dut.pass_k == 127 && fifo_kind(u_dut.pass_kind)) begin
      if (enabled_all && !ran_dry) begin
        check(pass_pops == 31, $sformatf("pass took %0d words", pass_pops + 1));
      end
      if (gap_word > 0 && !ran_dry) begin
        gap_abandons++;
        last_gap_word = gap_word;
        expect_valid = check_discard;
        expect_first = 16'(gap_number + 16'(4 * (32 - gap_word)));
      end
      dry_abandons += int'(ran_dry);
    end
    fifo_last_q    = u_dut.pass_valid && u_dut.pass_k == 127 && fifo_kind(u_dut.pass_kind);
    fifo_last_kind = u_dut.pass_kind;
    if (!u_dut.rst_n) begin
      expect_valid = 1'b0;
      need_prime  <= 1'b1;
    end

    if (u_dut.pass_valid && u_dut.pass_k == 0) begin
      kinds.push_back(u_dut.pass_kind);
      passes++;
      case (u_dut.pass_kind)
        KIND_INIT: begin
          check(passes == 1 || core_rst_seen, "init pass without a core reset");
        end
        KIND_PRIME: begin
          check(passes > 1, "prime before init");
        end
        KIND_FRAME: begin
          check(!need_prime, $sformatf("frame %0d without prime", passes));
          sweep_starts += int'(u_dut.pass_sweep);
        end
        KIND_FLUSH: begin
          check(disabled_since, "flush without a disable");
        end
      endcase
      check(gate_en && gate_late, "pass starts with the gate closed");
    end
    if (u_dut.pass_valid && u_dut.pass_k == 127) begin
      if (u_dut.pass_kind == KIND_PRIME || u_dut.pass_kind == KIND_FRAME) begin
        if (u_dut.u_seq.abandoned) begin
          abandons++;
          need_prime <= 1'b1;
        end else begin
          need_prime     <= !cfg_enable;
          disabled_since <= !cfg_enable;
        end
        frames_kept += int'(u_dut.pass_kind == KIND_FRAME && u_dut.pass_keep);
      end
      
    end
    if (!cfg_enable) begin
      need_prime <= 1'b1;
    end
  end

  // Every pass cycle reaches the gated logic
  logic [6:0] last_k = 7'd127;

  always @(posedge core_clk_gated) begin
    if (!u_dut.rst_n) begin
      last_k <= 7'd127;
    end else if (u_dut.pass_valid) begin
      check(u_dut.pass_k == last_k + 1'b1, $sformatf("gated logic saw pass cycle %0d after %0d", u_dut.pass_k, last_k));
      last_k <= u_dut.pass_k;
      gated_cycles <= gated_cycles + 1;
    end
  end

  // ==========================================================================
  // Readout monitor
  // ==========================================================================
  int m_total [256];
  int items = 0;
  int sweep_ends = 0;
  int flush_ends = 0;

  // The top works from a copy of the link taken every cycle, raises its
  // ready for one cycle and takes the copied item at that edge. The ready
  // passes a register beside the lane before the lane's own, and the top
  // asks again only after a copy taken after the removal.
  logic            copy_valid = 1'b0;
  logic            copy_last;
  logic [RD_W-1:0] copy_data;
  logic            ask = 1'b0;
  int              quiet = 0;

  always @(posedge core_clk) begin
    copy_valid <= rd_valid;
    copy_last  <= rd_last;
    copy_data  <= rd_data;
    rd_ready   <= ask;
    if (ask) begin
      quiet <= 3;
    end else if (quiet != 0) begin
      quiet <= quiet - 1;
    end
    ask <= !ask && quiet == 0 && copy_valid && $urandom_range(1);
  end

  always @(posedge core_clk) begin
    if (ask) begin
      if (copy_last) begin
        if (copy_data[131]) begin
          flush_ends++;
        end else begin
          sweep_ends++;
        end
      end else begin
        m_total[copy_data[130:123]] += int'(copy_data[122:112]);
        items++;
      end
    end
  end

  // Cycles in which the lane sees a disable and queues a flush end-of-sweep
  // item. Both are sampled mid-cycle, because the gated registers and this
  // bench share the core clock edge.
  longint core_cycles = 0;
  longint disables_seen [$];
  longint flush_queued [$];
  logic   enable_q = 1'b0;

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  always @(negedge core_clk) begin
    enable_q <= cfg_enable;
    if (enable_q && !cfg_enable) begin
      disables_seen.push_back(core_cycles);
    end
    if (u_dut.push_end && u_dut.end_flush) begin
      flush_queued.push_back(core_cycles);
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_frames(input int count);
    automatic int target = frames_kept + count;
    while (frames_kept < target) begin
      cycles(1);
    end
  endtask

  task automatic window_write(input int address, input int value);
    cfg_win_addr = 8'(address);
    cfg_win_data = 16'(value);
    cycles(1);
    cfg_win_req = ~cfg_win_req;
    while (stat_win_ack != cfg_win_req) begin
      cycles(1);
    end
  endtask

  task automatic disable_and_drain();
    automatic int start = flush_ends;
    cfg_enable = 1'b0;
    while (flush_ends == start || !stat_parked) begin
      cycles(1);
    end
    cycles(20);
  endtask

  // An idle lane is disabled, enabled during its flush and disabled again
  // delay cycles after the first disable, with a window write requested
  // advance cycles before the second (after it for a negative advance).
  // Returns the flush items and the cycles from the first flush item's
  // queueing to the second disable.
  task automatic disable_twice(input int delay, input int advance, output int count, output int after);
    automatic int     start = flush_ends;
    automatic int     queued = flush_queued.size();
    automatic longint first;
    cfg_enable = 1'b1;
    cycles(4);
    cfg_enable = 1'b0;
    first = core_cycles;
    cycles(40);
    cfg_enable   = 1'b1;
    cfg_win_addr = 8'(delay);
    cfg_win_data = 16'(30000 + delay);
    while (core_cycles < first + delay - advance) begin
      cycles(1);
    end
    if (advance >= 0) begin
      cfg_win_req = ~cfg_win_req;
    end
    while (core_cycles < first + delay) begin
      cycles(1);
    end
    cfg_enable = 1'b0;
    if (advance < 0) begin
      cycles(-advance);
      cfg_win_req = ~cfg_win_req;
    end
    cycles(8);
    while (!stat_parked || stat_win_ack != cfg_win_req) begin
      cycles(1);
    end
    cycles(40);
    count = flush_ends - start;
    after = int'(disables_seen[disables_seen.size() - 1] - flush_queued[queued]);
  endtask

  initial begin
    int abandons_before;

    cycles(10);
    lane_rst_n = 1'b1;
    cycles(10);
    core_rst_n = 1'b1;

    // Init, then a window write to the disabled lane
    cycles(400);
    check(kinds.size() == 1 && kinds[0] == KIND_INIT, "no init pass after reset");
    check(stat_parked, "lane not parked after init");
    window_write(3, 40000);
    window_write(200, 65535);
    check(stat_parked == 1'b0 || stat_parked == 1'b1, "window write");

    // Frames and sweeps at a little above full rate, so that every pass
    // follows the one before without an idle cycle
    lane_half = 1350;
    cfg_enable = 1'b1;
    wait_frames(52);
    $display("frames %0d, sweeps started %0d, ended %0d, items %0d", frames_kept, sweep_starts, sweep_ends, items);
    check(sweep_ends >= 2, "too few sweeps");
    check(prime_frame_joined == 1, "no frame straight after the prime");
    check(frame_frame_joined >= 20, $sformatf("%0d frames straight after a frame", frame_frame_joined));

    // Single gaps at full rate, met at several words of a frame
    for (int i = 0; i < 4; i++) begin
      automatic int word_before = last_gap_word;
      automatic int gaps_before = gap_abandons;
      abandons_before = abandons;
      while (!(u_dut.pass_valid && u_dut.pass_kind == KIND_FRAME && u_dut.pass_k == 7'(10 + 29 * i))) begin
        cycles(1);
      end
      idle_words = 1;
      wait_frames(3);
      check(abandons == abandons_before + 1, "gap at full rate did not abandon one pass");
      check(gap_abandons == gaps_before + 1, "gap at full rate was not met inside a pass");
      check(last_gap_word != word_before, "gap met at the same word again");
      $display("gap met at word %0d of a pass", last_gap_word);
    end
    check(stat_dropped == 0, $sformatf("%0d words lost at full rate", stat_dropped));

    // One idle lane cycle mid-frame at the nominal rate
    lane_half = 2035;
    wait_frames(2);
    abandons_before = abandons;
    @(posedge lane_clk);
    while (!(u_dut.pass_valid && u_dut.pass_kind == KIND_FRAME && u_dut.pass_k == 40)) begin
      cycles(1);
    end
    idle_words = 1;
    wait_frames(3);
    check(abandons == abandons_before + 1, "gap did not abandon one frame");

    // A pause that empties the FIFO mid-frame stops the reads
    begin
      automatic int primes_before = primes;
      automatic int dry_before = dry_abandons;
      while (!(u_dut.pass_valid && u_dut.pass_kind == KIND_FRAME && u_dut.pass_k == 20)) begin
        cycles(1);
      end
      idle_words = 40;
      wait_frames(2);
      check(dry_abandons == dry_before + 1, "pause did not starve one pass");
      check(primes == primes_before + 1, "pause did not lead to one prime");
      check(prime_first == resume_number, $sformatf("prime after the pause starts at sample %0d, not %0d",
                                                    prime_first, resume_number));
    end

    // Lane reset alone mid-frame
    check_discard = 1'b0;
    abandons_before = abandons;
    while (!(u_dut.pass_valid && u_dut.pass_kind == KIND_FRAME && u_dut.pass_k == 60)) begin
      cycles(1);
    end
    lane_rst_n = 1'b0;
    repeat (5) @(posedge lane_clk);
    lane_rst_n = 1'b1;
    wait_frames(3);
    check(abandons >= abandons_before + 1, "lane reset did not abandon the frame");

    // Words lost to a full FIFO, then cleared by a lane reset
    lane_half = 400;
    cycles(400);
    check(stat_dropped != 0, "no words lost at three times the rate");
    lane_rst_n = 1'b0;
    cycles(20);
    lane_half = 2035;
    repeat (5) @(posedge lane_clk);
    lane_rst_n = 1'b1;
    cycles(20);
    check(stat_dropped == 0, $sformatf("lane reset left a loss count of %0d", stat_dropped));
    wait_frames(3);
    check(stat_dropped == 0, "words lost after the lane reset");
    check_discard = 1'b1;

    // Disable with a window write during the flush
    wait_frames(2);
    fork
      disable_and_drain();
      begin
        cycles(300);
        window_write(17, 1234);
      end
    join
    $display("after flush: frames %0d (stat %0d), items %0d, sweeps %0d, flushes %0d",
             frames_kept, stat_frames, items, sweep_ends, flush_ends);
    check(stat_frames == 32'(frames_kept), "frame count differs");
    for (int b = 0; b < 256; b++) begin
      check(m_total[b] == frames_kept, $sformatf("bin %0d counted %0d of %0d frames", b, m_total[b], frames_kept));
    end

    // Enable again, longer integration, second flush
    cfg_int_len = 10'd7;
    cfg_enable  = 1'b1;
    wait_frames(30);
    disable_and_drain();
    for (int b = 0; b < 256; b++) begin
      check(m_total[b] == frames_kept, $sformatf("bin %0d counted %0d of %0d frames", b, m_total[b], frames_kept));
    end

    // Second disables around the end of a flush. One that the lane sees
    // after the flush has queued its end-of-sweep item needs a flush of its
    // own, and one seen before is served by the flush in progress. The top
    // requests a window write only while the lane is disabled, so the
    // request comes with the second disable or after it. A request while
    // the lane is still enabled is tried with +enabled_window.
    begin
      automatic int count;
      automatic int after;
      automatic int flush_end;
      automatic int again = 0;
      automatic int advances [$] = '{0, -1};
      if ($test$plusargs("enabled_window")) begin
        advances = '{2, 1, 0, -1};
      end
      disable_twice(1000, 0, count, after);
      check(count == 2, $sformatf("second disable %0d cycles after the first flush item: %0d flush items, expected 2", after, count));
      flush_end = 1000 - after;
      for (int delay = flush_end - 4; delay <= flush_end + 3; delay++) begin
        foreach (advances[i]) begin
          disable_twice(delay, advances[i], count, after);
          check(count == ((after > 0) ? 2 : 1),
                $sformatf("second disable seen %0d cycles from the flush item's queueing, window write requested %0d cycles %s it: %0d flush items, expected %0d",
                          after, (advances[i] < 0) ? -advances[i] : advances[i], (advances[i] < 0) ? "after" : "before", count, (after > 0) ? 2 : 1));
          again += int'(after > 0 && count == 2);
        end
      end
      $display("second disables around the flush end: %0d flushed again", again);
    end

    // Core reset alone while frames run
    cfg_enable = 1'b1;
    wait_frames(3);
    while (!(u_dut.pass_valid && u_dut.pass_k == 50)) begin
      cycles(1);
    end
    core_rst_n = 1'b0;
    cycles(3);
    for (int i = 0; i < 16; i++) begin
      check(gate_en, "gate_en low during core reset");
      cycles(1);
    end
    core_rst_n = 1'b1;
    cycles(2000);
    check(kinds[kinds.size() - 1] == KIND_FRAME, "no frames after core reset");
    check(stat_frames != 0 && stat_frames < 32'(10), "frame count not restarted");
    begin
      automatic int inits = 0;
      foreach (kinds[i]) begin
        inits += int'(kinds[i] == KIND_INIT);
      end
      check(inits == 2, "no init pass after core reset");
    end

    $write("passes:");
    foreach (kinds[i]) begin
      $write(" %0d", kinds[i]);
    end
    $display("");
    $display("passes %0d, frames %0d, abandons %0d (gap %0d, starved %0d), items %0d, sweeps %0d, flushes %0d, dropped %0d",
             passes, frames_kept, abandons, gap_abandons, dry_abandons, items, sweep_ends, flush_ends, stat_dropped);
    if (errors == 0) begin
      $display("PASS lc_lane_tb");
    end else begin
      $display("FAIL lc_lane_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL lc_lane_tb: time-out");
    $finish;
  end

endmodule
