// ----------------------------------------------------------------------------
// lc_accum_tb.sv : accumulator and readout unit testbench
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module lc_accum_tb;

  import skt_pkg::*;

  localparam logic [1:0] KIND_INIT  = 2'd0;
  localparam logic [1:0] KIND_PRIME = 2'd1;
  localparam logic [1:0] KIND_FRAME = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  // Pass start to first power output, as in the lane
  localparam int LATENCY = 190;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #340 clk = ~clk;

  // Pass end side channel
  logic        pass_valid = 1'b0;
  logic [6:0]  pass_k = '0;
  logic        pass_keep = 1'b0;
  logic [31:0] stat_frames = '0;

  // Power stream
  logic                pw_valid = 1'b0;
  logic [1:0]          pw_kind = '0;
  logic                pw_keep = 1'b0;
  logic                pw_sweep = 1'b0;
  logic                pw_first = 1'b0;
  logic                pw_last = 1'b0;
  logic [6:0]          pw_bin = '0;
  logic [POWER_W-1:0]  pw_p_a = '0;
  logic [SQUARE_W-1:0] pw_p2_a = '0;
  logic [POWER_W-1:0]  pw_p_b = '0;
  logic [SQUARE_W-1:0] pw_p2_b = '0;

  logic [READOUT_SPACE_W-1:0] rdq_space;
  logic            reserve_a;
  logic            reserve_b;
  logic            cancel_a;
  logic            cancel_b;
  logic            push_a;
  logic [RD_W-1:0] item_a;
  logic            push_b;
  logic [RD_W-1:0] item_b;
  logic            push_end;
  logic            end_flush;
  logic [31:0]     end_frames;
  logic            sweep_active;
  logic            flush_found;
  logic            accum_busy;
  logic            rd_valid;
  logic            rd_ready = 1'b0;
  logic            rd_last;
  logic [RD_W-1:0] rd_data;
  logic            readout_busy;

  skt_accum u_accum (
    .clk          (clk),
    .rst_n        (rst_n),
    .pass_valid   (pass_valid),
    .pass_k       (pass_k),
    .pass_keep    (pass_keep),
    .stat_frames  (stat_frames),
    .pw_valid     (pw_valid),
    .pw_kind      (pw_kind),
    .pw_sweep     (pw_sweep),
    .pw_first     (pw_first),
    .pw_last      (pw_last),
    .pw_bin       (pw_bin),
    .pw_p_a       (pw_p_a),
    .pw_p2_a      (pw_p2_a),
    .pw_p_b       (pw_p_b),
    .pw_p2_b      (pw_p2_b),
    .rdq_space    (rdq_space),
    .reserve_a    (reserve_a),
    .reserve_b    (reserve_b),
    .cancel_a     (cancel_a),
    .cancel_b     (cancel_b),
    .push_a       (push_a),
    .item_a       (item_a),
    .push_b       (push_b),
    .item_b       (item_b),
    .push_end     (push_end),
    .end_flush    (end_flush),
    .end_frames   (end_frames),
    .sweep_active (sweep_active),
    .flush_found  (flush_found),
    .busy         (accum_busy)
  );

  skt_readout u_readout (
    .clk        (clk),
    .rst_n      (rst_n),
    .reserve_a  (reserve_a),
    .reserve_b  (reserve_b),
    .cancel_a   (cancel_a),
    .cancel_b   (cancel_b),
    .space      (rdq_space),
    .push_a     (push_a),
    .item_a     (item_a),
    .push_b     (push_b),
    .item_b     (item_b),
    .push_end   (push_end),
    .end_flush  (end_flush),
    .end_frames (end_frames),
    .rd_valid   (rd_valid),
    .rd_ready   (rd_ready),
    .rd_last    (rd_last),
    .rd_data    (rd_data),
    .busy       (readout_busy)
  );

  // ==========================================================================
  // Model
  // ==========================================================================
  typedef struct {
    logic [1:0]  kind;
    logic        sweep;
    int          keep_cycles;
    longint      start;
    logic [23:0] power [256];
  } pass_t;

  pass_t       schedule [$];
  logic [23:0] pending [256][$];
  longint      now = 0;
  int          errors = 0;
  int          ready_percent = 30;
  int          items = 0;
  int          sweeps = 0;
  int          flushes = 0;
  int          sweep_bins [256];
  int          sweep_count = 0;
  int          int_len = 5;
  int          kept_frames = 0;
  int          max_m = 0;

  function automatic logic [6:0] bit_reverse(input logic [6:0] value);
    logic [6:0] result;
    for (int i = 0; i < 7; i++) begin
      result[i] = value[6-i];
    end
    return result;
  endfunction

  always @(posedge clk) begin
    now <= now + 1;
  end

  // Top side of the readout link
  // The top works from a copy of the link taken every cycle, raises its
  // ready for one cycle and takes the copied item at that edge. The ready
  // passes a register beside the lane before the lane's own, and the top
  // asks again only after a copy taken after the removal.
  logic            copy_valid = 1'b0;
  logic            copy_last;
  logic [RD_W-1:0] copy_data;
  logic            ask = 1'b0;
  int              quiet = 0;

  always @(posedge clk) begin
    copy_valid <= rd_valid;
    copy_last  <= rd_last;
    copy_data  <= rd_data;
    rd_ready   <= ask;
    if (ask) begin
      quiet <= 3;
    end else if (quiet != 0) begin
      quiet <= quiet - 1;
    end
    ask <= !ask && quiet == 0 && copy_valid && $urandom_range(99) < ready_percent;
  end

  // Power stream, a fixed time after the pass start
  initial begin
    forever begin
      @(posedge clk);
      if (schedule.size() != 0 && schedule[0].start <= now) begin
        automatic pass_t pass = schedule.pop_front();
        for (int k = 0; k < 128; k++) begin
          automatic logic [6:0] bin = bit_reverse(7'(k));
          pw_valid <= 1'b1;
          pw_kind  <= pass.kind;
          pw_keep  <= (pass.kind == KIND_FRAME) && k < pass.keep_cycles;
          pw_sweep <= pass.sweep;
          pw_first <= k == 0;
          pw_last  <= k == 127;
          pw_bin   <= bin;
          pw_p_a   <= pass.power[bin];
          pw_p2_a  <= SQUARE_W'(pass.power[bin]) * SQUARE_W'(pass.power[bin]);
          pw_p_b   <= pass.power[{1'b1, bin}];
          pw_p2_b  <= SQUARE_W'(pass.power[{1'b1, bin}]) * SQUARE_W'(pass.power[{1'b1, bin}]);
          if (k != 127) begin
            @(posedge clk);
          end
        end
      end else begin
        pw_valid <= 1'b0;
        pw_first <= 1'b0;
        pw_last  <= 1'b0;
      end
    end
  end

  // Readout checks
  always @(posedge clk) begin
    if (rst_n && ask) begin
      items++;
      if (copy_last) begin
        automatic int distinct = 0;
        for (int b = 0; b < 256; b++) begin
          distinct += int'(sweep_bins[b] != 0);
        end
        if (copy_data[130:32] != '0) begin
          $display("ERROR %0t: end-of-sweep item with data %h", $time, copy_data);
          errors++;
        end
        if (copy_data[31:0] > 32'(kept_frames)) begin
          $display("ERROR %0t: end-of-sweep frame count %0d above %0d", $time, copy_data[31:0], kept_frames);
          errors++;
        end
        if (copy_data[131]) begin
          flushes++;
          for (int b = 0; b < 256; b++) begin
            if (pending[b].size() != 0) begin
              $display("ERROR %0t: bin %0d keeps %0d frames after the flush", $time, b, pending[b].size());
              errors++;
            end
          end
        end else begin
          sweeps++;
          if (distinct != 256) begin
            $display("ERROR %0t: sweep handed %0d bins", $time, distinct);
            errors++;
          end
        end
        for (int b = 0; b < 256; b++) begin
          if (sweep_bins[b] > 1) begin
            $display("ERROR %0t: bin %0d handed %0d times in one sweep", $time, b, sweep_bins[b]);
            errors++;
          end
          sweep_bins[b] = 0;
        end
      end else begin
        automatic int          bin = copy_data[130:123];
        automatic int          m = copy_data[122:112];
        automatic logic [34:0] s1 = '0;
        automatic logic [58:0] s2 = '0;
        automatic logic [17:0] peak = '0;
        if (!copy_data[131]) begin
          sweep_bins[bin]++;
        end
        if (m < 1 || m > pending[bin].size()) begin
          $display("ERROR %0t: bin %0d item with M %0d, %0d frames pending", $time, bin, m, pending[bin].size());
          errors++;
        end else begin
          for (int f = 0; f < m; f++) begin
            automatic logic [23:0] p = pending[bin].pop_front();
            s1 += 35'(p);
            s2 += 59'(p) * 59'(p);
            if (p[23:6] > peak) begin
              peak = p[23:6];
            end
          end
          if (copy_data[111:77] != s1 || copy_data[76:18] != s2 || copy_data[17:0] != peak) begin
            $display("ERROR %0t: bin %0d M %0d sums %h %h %h, expected %h %h %h", $time, bin, m,
                     copy_data[111:77], copy_data[76:18], copy_data[17:0], s1, s2, peak);
            errors++;
          end
          if (m > max_m) begin
            max_m = m;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Pass driver
  // ==========================================================================
  task automatic run_pass(input logic [1:0] kind, input int keep_cycles, input int idle);
    pass_t pass;
    repeat (idle) @(posedge clk);
    pass.kind        = kind;
    pass.keep_cycles = (kind == KIND_FRAME) ? keep_cycles : 0;
    pass.sweep       = 1'b0;
    if (kind == KIND_FRAME) begin
      pass.sweep = (sweep_count >= int_len) && !sweep_active;
    end
    for (int b = 0; b < 256; b++) begin
      pass.power[b] = 24'($urandom);
      if ($urandom_range(3) == 0) begin
        pass.power[b] = 24'($urandom_range(255));
      end
    end
    pass.start = now + LATENCY;
    schedule.push_back(pass);
    for (int k = 0; k < 128; k++) begin
      pass_valid <= 1'b1;
      pass_k     <= 7'(k);
      pass_keep  <= (kind == KIND_FRAME) && k < pass.keep_cycles;
      @(posedge clk);
    end
    pass_valid <= 1'b0;
    if (kind == KIND_FRAME && keep_cycles >= 128) begin
      for (int b = 0; b < 256; b++) begin
        pending[b].push_back(pass.power[b]);
      end
      kept_frames++;
      stat_frames <= stat_frames + 1;
      sweep_count = pass.sweep ? 1 : sweep_count + 1;
    end
  endtask

  task automatic wait_idle();
    do begin
      @(posedge clk);
    end while (accum_busy || schedule.size() != 0 || pw_valid);
    @(posedge clk);
  endtask

  task automatic flush_lane();
    int passes = 0;
    do begin
      wait_idle();
      run_pass(KIND_FLUSH, 0, 0);
      passes++;
      wait_idle();
    end while (flush_found);
    do begin
      @(posedge clk);
    end while (readout_busy);
    sweep_count = 0;
    $display("flush took %0d passes", passes);
  endtask

  task automatic run_frames(input int count);
    for (int f = 0; f < count; f++) begin
      automatic int keep = ($urandom_range(9) == 0) ? 4 * $urandom_range(1, 31) : 128;
      automatic int idle = ($urandom_range(1) == 0) ? 0 : $urandom_range(70);
      run_pass(KIND_FRAME, keep, idle);
    end
  endtask

  initial begin
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    run_pass(KIND_INIT, 0, 0);
    run_pass(KIND_PRIME, 0, 0);

    // Sweeps with a slow top
    run_frames(80);
    $display("after frames: %0d items, %0d sweeps", items, sweeps);

    // Disable mid-sweep
    flush_lane();

    // Fast top, short integration, back-to-back frames
    ready_percent = 100;
    int_len = 2;
    run_pass(KIND_PRIME, 0, 30);
    run_frames(80);
    ready_percent = 60;
    flush_lane();

    // Flush with the top stalled for a while
    int_len = 3;
    run_pass(KIND_PRIME, 0, 30);
    run_frames(12);
    ready_percent = 0;
    fork
      begin
        repeat (3000) @(posedge clk);
        ready_percent = 50;
      end
    join_none
    flush_lane();

    $display("items %0d, sweeps %0d, flushes %0d, frames %0d, largest M %0d",
             items, sweeps, flushes, kept_frames, max_m);
    if (sweeps < 10 || flushes != 3) begin
      $display("ERROR: too few sweeps or flushes");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS lc_accum_tb");
    end else begin
      $display("FAIL lc_accum_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
