// ----------------------------------------------------------------------------
// lc_fifo_tb.sv : ingest FIFO unit testbench
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module lc_fifo_tb;

  localparam int LANE_HALF = 2035;
  localparam int CORE_HALF = 340;

  logic         lane_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         lane_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rst_n;
  logic [127:0] lane_data = '0;
  logic         lane_valid = 1'b0;
  logic [5:0]   rd_count;
  logic [127:0] rd_word;
  logic         rd_gap;
  logic         rd_pop;
  logic [7:0]   stat_dropped;

  always #(LANE_HALF) lane_clk = ~lane_clk;
  always #(CORE_HALF) core_clk = ~core_clk;

  skt_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_n)
  );

  skt_ingest_fifo u_dut (
    .lane_clk     (lane_clk),
    .lane_rst_n   (lane_rst_n),
    .lane_data    (lane_data),
    .lane_valid   (lane_valid),
    .test_mode    (1'b0),
    .clk          (core_clk),
    .rst_n        (rst_n),
    .rd_count     (rd_count),
    .rd_word      (rd_word),
    .rd_gap       (rd_gap),
    .rd_pop       (rd_pop),
    .stat_dropped (stat_dropped)
  );

  // Driver state
  int          errors = 0;
  int unsigned sent_seq = 0;
  int          idle_percent = 0;
  logic        hold_valid = 1'b0;
  logic        prev_low = 1'b1;

  // Reader state
  int          pop_percent = 100;
  logic        reader_on = 1'b1;
  longint      last_seq = -1;
  logic        expect_gap = 1'b1;
  int          words_read = 0;
  int          gaps_seen = 0;
  int          lost_seen = 0;

  function automatic logic [127:0] make_word(input int unsigned seq, input logic after_low);
    return {after_low, 31'(seq * 7), ~seq, seq ^ 32'h5A5A_A5A5, seq};
  endfunction

  // Lane driver
  always @(posedge lane_clk) begin
    if (hold_valid) begin
      lane_valid <= 1'b0;
      prev_low   <= 1'b1;
    end else if ($urandom_range(99) < idle_percent) begin
      lane_valid <= 1'b0;
      prev_low   <= 1'b1;
    end else begin
      lane_valid <= 1'b1;
      lane_data  <= make_word(sent_seq, prev_low);
      sent_seq   <= sent_seq + 1;
      prev_low   <= 1'b0;
    end
  end

  // Core reader and checks
  assign rd_pop = reader_on & u_dut.rd_rst_n & (rd_count != 0) & ($urandom_range(99) < pop_percent);

  always @(posedge core_clk) begin
    if (!u_dut.rd_rst_n) begin
      expect_gap <= 1'b1;
    end else begin
      if (rd_count > 32) begin
        $display("ERROR %0t: rd_count %0d above depth", $time, rd_count);
        errors++;
      end
      if (rd_pop) begin
        automatic int unsigned seq = rd_word[31:0];
        automatic logic want_gap = expect_gap | rd_word[127] | (longint'(seq) != last_seq + 1);
        if (rd_word != make_word(seq, rd_word[127])) begin
          $display("ERROR %0t: corrupt word %h", $time, rd_word);
          errors++;
        end
        if (!expect_gap && longint'(seq) <= last_seq) begin
          $display("ERROR %0t: word %0d after %0d", $time, seq, last_seq);
          errors++;
        end
        if (rd_gap != want_gap) begin
          $display("ERROR %0t: word %0d gap %0b, expected %0b", $time, seq, rd_gap, want_gap);
          errors++;
        end
        if (!expect_gap && !rd_word[127] && longint'(seq) > last_seq + 1) begin
          lost_seen += int'(longint'(seq) - last_seq - 1);
        end
        gaps_seen  += int'(rd_gap);
        words_read++;
        last_seq   <= seq;
        expect_gap <= 1'b0;
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic lane_cycles(input int count);
    repeat (count) @(posedge lane_clk);
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR %0t: %s", $time, message);
      errors++;
    end
  endtask

  initial begin
    int words_before;
    int gaps_before;
    int lost_before;

    // Reset release
    lane_cycles(6);
    lane_rst_n = 1'b1;
    core_cycles(20);
    core_rst_n = 1'b1;

    // Continuous stream
    words_before = words_read;
    lane_cycles(2000);
    check(words_read - words_before > 1900, "continuous stream stalled");
    check(gaps_seen == 1, $sformatf("continuous stream shows %0d gaps", gaps_seen));
    $display("continuous: %0d words, %0d gaps", words_read, gaps_seen);

    // Idle cycles and a slow reader
    idle_percent = 20;
    pop_percent  = 30;
    gaps_before  = gaps_seen;
    lane_cycles(3000);
    idle_percent = 0;
    pop_percent  = 100;
    lane_cycles(50);
    check(gaps_seen - gaps_before > 300, "idle cycles produced too few gaps");
    check(lost_seen == 0, "words lost without overflow");
    check(stat_dropped == 0, "drop count without overflow");
    $display("idle cycles: %0d gaps", gaps_seen - gaps_before);

    // Lane reset alone, four lane cycles, with traffic
    for (int trial = 0; trial < 6; trial++) begin
      lane_cycles($urandom_range(40, 80));
      #($urandom_range(4000));
      gaps_before = gaps_seen;
      words_before = words_read;
      lane_rst_n = 1'b0;
      lane_cycles(4 + trial % 2);
      #($urandom_range(4000));
      lane_rst_n = 1'b1;
      lane_cycles(200);
      check(words_read - words_before > 150, "no traffic after lane reset");
      check(gaps_seen - gaps_before == 1, $sformatf("lane reset: %0d gaps", gaps_seen - gaps_before));
    end
    $display("lane resets done, %0d errors", errors);

    // Core reset alone, sixteen core cycles, with traffic
    for (int trial = 0; trial < 6; trial++) begin
      lane_cycles($urandom_range(40, 80));
      #($urandom_range(4000));
      gaps_before = gaps_seen;
      words_before = words_read;
      core_rst_n = 1'b0;
      core_cycles(16 + trial);
      #($urandom_range(600));
      core_rst_n = 1'b1;
      lane_cycles(200);
      check(words_read - words_before > 150, "no traffic after core reset");
      check(gaps_seen - gaps_before == 1, $sformatf("core reset: %0d gaps", gaps_seen - gaps_before));
    end
    $display("core resets done, %0d errors", errors);

    // Both resets together
    lane_cycles(50);
    lane_rst_n = 1'b0;
    core_rst_n = 1'b0;
    lane_cycles(5);
    core_rst_n = 1'b1;
    lane_cycles(3);
    lane_rst_n = 1'b1;
    lane_cycles(200);
    check(stat_dropped == 0, "drop count not cleared");

    // Overflow, counted
    lost_before = lost_seen;
    reader_on = 1'b0;
    lane_cycles(100);
    reader_on = 1'b1;
    lane_cycles(100);
    $display("overflow: %0d lost, stat_dropped %0d", lost_seen - lost_before, stat_dropped);
    check(lost_seen - lost_before > 60, "stall lost too few words");
    check(int'(stat_dropped) == lost_seen - lost_before, "drop count differs from lost words");

    // Saturation
    reader_on = 1'b0;
    lane_cycles(400);
    reader_on = 1'b1;
    lane_cycles(100);
    $display("saturation: stat_dropped %0d", stat_dropped);
    check(stat_dropped == 8'd255, "drop count not saturated");

    // Lane reset clears the count
    lane_rst_n = 1'b0;
    lane_cycles(4);
    lane_rst_n = 1'b1;
    lane_cycles(20);
    check(stat_dropped == 0, "drop count survives lane reset");

    $display("words read %0d, gaps %0d", words_read, gaps_seen);
    if (errors == 0) begin
      $display("PASS lc_fifo_tb");
    end else begin
      $display("FAIL lc_fifo_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
