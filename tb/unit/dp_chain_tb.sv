// ----------------------------------------------------------------------------
// dp_chain_tb.sv : overlap, window, transform and power in a chain
// ----------------------------------------------------------------------------
module dp_chain_tb;

  logic        clk_free;
  logic        clk;
  logic        gate;
  logic        rst_n;

  logic        pass_valid;
  logic [1:0]  pass_kind;
  logic [6:0]  pass_k;
  logic        pass_keep;
  logic        pass_sweep;
  logic [31:0] smp_new;
  logic        win_wr;
  logic [7:0]  win_wr_addr;
  logic [15:0] win_wr_data;
  logic [4:0]  power_shift;

  logic        ov_valid;
  logic [1:0]  ov_kind;
  logic        ov_keep;
  logic        ov_sweep;
  logic [6:0]  ov_k;
  logic [31:0] ov_old;
  logic [31:0] ov_new;
  logic        ov_busy;

  logic        win_valid;
  logic [1:0]  win_kind;
  logic        win_keep;
  logic        win_sweep;
  logic [6:0]  win_k;
  logic [31:0] win_a;
  logic [31:0] win_b;
  logic        win_busy;
  logic        win_wr_done;
  logic        window_busy;

  logic        fft_valid;
  logic [1:0]  fft_kind;
  logic        fft_keep;
  logic        fft_sweep;
  logic        fft_first;
  logic        fft_last;
  logic [6:0]  fft_bin;
  logic [49:0] fft_a;
  logic [49:0] fft_b;
  logic        fft_busy;

  logic        pw_valid;
  logic [1:0]  pw_kind;
  logic        pw_keep;
  logic        pw_sweep;
  logic        pw_first;
  logic        pw_last;
  logic [6:0]  pw_bin;
  logic [23:0] pw_p_a;
  logic [47:0] pw_p2_a;
  logic [23:0] pw_p_b;
  logic [47:0] pw_p2_b;
  logic        pw_busy;

  logic        any_busy;
  logic        driving;
  int          result;
  int          gated_cycles;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial clk_free = 1'b0;
  always #5 clk_free = ~clk_free;

  // The gate opens only while stimulus runs or a unit reports busy, so data
  // that a unit fails to report is frozen and shows up as a mismatch.
  always @(negedge clk_free) begin
    gate <= driving | any_busy | ~rst_n;
  end

  assign clk      = clk_free & gate;
  assign any_busy = ov_busy | window_busy | fft_busy | pw_busy;

  always @(posedge clk_free) begin
    if (!gate) begin
      gated_cycles <= gated_cycles + 1;
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================
  skt_overlap u_overlap (
    .clk        (clk),
    .rst_n      (rst_n),
    .pass_valid (pass_valid),
    .pass_kind  (pass_kind),
    .pass_k     (pass_k),
    .pass_keep  (pass_keep),
    .pass_sweep (pass_sweep),
    .smp_new    (smp_new),
    .ov_valid   (ov_valid),
    .ov_kind    (ov_kind),
    .ov_keep    (ov_keep),
    .ov_sweep   (ov_sweep),
    .ov_k       (ov_k),
    .ov_old     (ov_old),
    .ov_new     (ov_new),
    .busy       (ov_busy)
  );

  skt_window u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .ov_valid    (ov_valid),
    .ov_kind     (ov_kind),
    .ov_keep     (ov_keep),
    .ov_sweep    (ov_sweep),
    .ov_k        (ov_k),
    .ov_old      (ov_old),
    .ov_new      (ov_new),
    .win_wr      (win_wr),
    .win_wr_addr (win_wr_addr),
    .win_wr_data (win_wr_data),
    .win_busy    (win_busy),
    .win_wr_done (win_wr_done),
    .win_valid   (win_valid),
    .win_kind    (win_kind),
    .win_keep    (win_keep),
    .win_sweep   (win_sweep),
    .win_k       (win_k),
    .win_a       (win_a),
    .win_b       (win_b),
    .busy        (window_busy)
  );

  skt_fft u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .win_valid (win_valid),
    .win_kind  (win_kind),
    .win_keep  (win_keep),
    .win_sweep (win_sweep),
    .win_k     (win_k),
    .win_a     (win_a),
    .win_b     (win_b),
    .fft_valid (fft_valid),
    .fft_kind  (fft_kind),
    .fft_keep  (fft_keep),
    .fft_sweep (fft_sweep),
    .fft_first (fft_first),
    .fft_last  (fft_last),
    .fft_bin   (fft_bin),
    .fft_a     (fft_a),
    .fft_b     (fft_b),
    .busy      (fft_busy)
  );

  skt_power u_power (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_power_shift (power_shift),
    .fft_valid       (fft_valid),
    .fft_kind        (fft_kind),
    .fft_keep        (fft_keep),
    .fft_sweep       (fft_sweep),
    .fft_first       (fft_first),
    .fft_last        (fft_last),
    .fft_bin         (fft_bin),
    .fft_a           (fft_a),
    .fft_b           (fft_b),
    .pw_valid        (pw_valid),
    .pw_kind         (pw_kind),
    .pw_keep         (pw_keep),
    .pw_sweep        (pw_sweep),
    .pw_first        (pw_first),
    .pw_last         (pw_last),
    .pw_bin          (pw_bin),
    .pw_p_a          (pw_p_a),
    .pw_p2_a         (pw_p2_a),
    .pw_p_b          (pw_p_b),
    .pw_p2_b         (pw_p2_b),
    .busy            (pw_busy)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================
  always @(posedge clk) begin
    if (rst_n && win_valid) begin
      $fwrite(result, "W %x %x %x\n", win_k, win_a, win_b);
    end
    if (rst_n && fft_valid) begin
      $fwrite(result, "F %x %x %x %x %x %x %x\n", fft_kind, fft_keep, fft_sweep, fft_first,
              fft_bin, fft_a, fft_b);
    end
    if (rst_n && pw_valid) begin
      $fwrite(result, "Q %x %x %x %x %x %x %x %x %x %x\n", pw_kind, pw_keep, pw_sweep, pw_first,
              pw_last, pw_bin, pw_p_a, pw_p2_a, pw_p_b, pw_p2_b);
    end
  end

  // Unit latencies, first pass only
  int cycle;
  int start_cycle [4];
  bit reported    [4];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && pass_valid && pass_k == 7'd0) start_cycle[0] <= cycle;
    if (rst_n && ov_valid && ov_k == 7'd0) start_cycle[1] <= cycle;
    if (rst_n && win_valid && win_k == 7'd0) start_cycle[2] <= cycle;
    if (rst_n && fft_first) start_cycle[3] <= cycle;
    if (rst_n && ov_valid && ov_k == 7'd0 && !reported[0]) begin
      $display("latency overlap %0d", cycle - start_cycle[0]);
      reported[0] <= 1'b1;
    end
    if (rst_n && win_valid && win_k == 7'd0 && !reported[1]) begin
      $display("latency window %0d", cycle - start_cycle[1]);
      reported[1] <= 1'b1;
    end
    if (rst_n && fft_first && !reported[2]) begin
      $display("latency transform %0d", cycle - start_cycle[2]);
      reported[2] <= 1'b1;
    end
    if (rst_n && pw_first && !reported[3]) begin
      $display("latency power %0d", cycle - start_cycle[3]);
      reported[3] <= 1'b1;
    end
  end

  // A coefficient write must never meet a pass in the window memory
  always @(posedge clk) begin
    if (rst_n && ov_valid && win_busy) begin
      $error("pass met a coefficient write");
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  initial begin
    string stimulus;
    string output_path;
    string command;
    int    file;
    int    code;
    int    a;
    int    b;
    int    c;
    int    d;
    int    e;

    if (!$value$plusargs("stim=%s", stimulus)) stimulus = "stim.txt";
    if (!$value$plusargs("out=%s", output_path)) output_path = "result.txt";
    if (!$value$plusargs("shift=%d", power_shift)) power_shift = 5'd0;
    result       = $fopen(output_path, "w");
    file         = $fopen(stimulus, "r");
    gated_cycles = 0;
    cycle        = 0;
    driving      = 1'b1;
    rst_n        = 1'b0;
    pass_valid   = 1'b0;
    pass_kind    = 2'd0;
    pass_k       = 7'd0;
    pass_keep    = 1'b0;
    pass_sweep   = 1'b0;
    smp_new      = 32'd0;
    win_wr       = 1'b0;
    win_wr_addr  = 8'd0;
    win_wr_data  = 16'd0;
    gate         = 1'b1;
    repeat (5) @(posedge clk_free);
    #1;
    rst_n = 1'b1;
    @(posedge clk_free);
    #1;

    // Inputs change one time unit after the edge that took them
    while (!$feof(file)) begin
      code = $fscanf(file, "%s", command);
      if (code != 1) break;
      if (command == "P") begin
        code = $fscanf(file, "%h %h %h %h %h", a, b, c, d, e);
        driving    = 1'b1;
        pass_valid = 1'b1;
        pass_kind  = 2'(a);
        pass_k     = 7'(b);
        pass_keep  = c[0];
        pass_sweep = d[0];
        smp_new    = e;
        @(posedge clk);
        #1;
        pass_valid = 1'b0;
        smp_new    = 32'hx;
      end else if (command == "I") begin
        code = $fscanf(file, "%h", a);
        driving = 1'b0;
        repeat (a) @(posedge clk_free);
        #1;
      end else if (command == "W") begin
        code = $fscanf(file, "%h %h", a, b);
        driving = 1'b1;
        while (window_busy | ov_busy | ~gate) begin
          @(posedge clk_free);
          #1;
        end
        win_wr      = 1'b1;
        win_wr_addr = 8'(a);
        win_wr_data = 16'(b);
        @(posedge clk);
        #1;
        win_wr = 1'b0;
        while (!win_wr_done) begin
          @(posedge clk);
          #1;
        end
        driving = 1'b0;
      end else if (command == "E") begin
        driving = 1'b0;
        repeat (400) @(posedge clk_free);
        if (any_busy) $error("units still busy at the end");
        $display("gated cycles %0d", gated_cycles);
        $fclose(result);
        $finish;
        break;
      end
    end
    if (command != "E") begin
      $error("stimulus ended without E");
      $finish;
    end
  end

endmodule
