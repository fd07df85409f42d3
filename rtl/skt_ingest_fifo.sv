// ----------------------------------------------------------------------------
// skt_ingest_fifo.sv : lane to core asynchronous FIFO with gap marks
// ----------------------------------------------------------------------------
module skt_ingest_fifo
  import skt_pkg::*;
(
  // Write side
  input  logic                    lane_clk,
  input  logic                    lane_rst_n,
  input  logic [127:0]            lane_data,
  input  logic                    lane_valid,
  input  logic                    test_mode,

  // Read side
  input  logic                    clk,
  input  logic                    rst_n,
  output logic [5:0]              rd_count,
  output logic [127:0]            rd_word,
  output logic                    rd_gap,
  input  logic                    rd_pop,
  output logic [DROP_COUNT_W-1:0] stat_dropped,
  output logic [LOST_COUNT_W-1:0] stat_lost
);

  localparam int ADDR_W = $clog2(FIFO_DEPTH);
  localparam int PTR_W  = ADDR_W + 1;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [DROP_COUNT_W-1:0] drop_to_gray(input logic [DROP_COUNT_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DROP_COUNT_W-1:0] drop_from_gray(input logic [DROP_COUNT_W-1:0] value);
    logic [DROP_COUNT_W-1:0] result;
    result[DROP_COUNT_W-1] = value[DROP_COUNT_W-1];
    for (int i = DROP_COUNT_W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic                    wr_clk;
  logic                    both_rst_n;
  // The synchronizers' flops take these resets asynchronously, the rest
  // synchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic                    wr_rst_n;
  logic                    rd_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  logic                    in_valid;
  logic [127:0]            in_data;
  logic                    gap_pending;
  logic                    full;
  logic                    write;
  logic                    lost;
  logic [PTR_W-1:0]        wr_bin;
  logic [PTR_W-1:0]        wr_gray;
  logic [PTR_W-1:0]        rd_gray_seen;
  logic [DROP_COUNT_W-1:0] drop_gray;
  logic [DROP_COUNT_W-1:0] drop_bin;
  logic [LOST_COUNT_W-1:0] lost_gray;
  logic [128:0]            entry [FIFO_DEPTH];

  logic [PTR_W-1:0]        rd_bin;
  logic [PTR_W-1:0]        rd_gray;
  logic [PTR_W-1:0]        wr_gray_seen;
  logic [PTR_W-1:0]        wr_bin_seen;
  logic [DROP_COUNT_W-1:0] drop_gray_seen;
  logic [LOST_COUNT_W-1:0] lost_gray_seen;

  // ==========================================================================
  // Clock and resets
  // ==========================================================================
  skt_clock_mux u_lane_clk_mux (
    .clk_a    (lane_clk),
    .clk_b    (clk),
    .select_b (test_mode),
    .clk_out  (wr_clk)
  );

  // Either reset holds both sides. Both synchronizers assert together, so a
  // pointer is cleared only while the far side's copy of it is held at zero.
  assign both_rst_n = lane_rst_n & rst_n;

  skt_reset_sync u_wr_reset (
    .clk       (wr_clk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_out_n (wr_rst_n)
  );

  skt_reset_sync u_rd_reset (
    .clk       (clk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rd_rst_n)
  );

  // ==========================================================================
  // Write side
  // ==========================================================================
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lane_valid;
    end
  end

  always_ff @(posedge wr_clk) begin
    in_data <= lane_data;
  end

  assign full  = wr_gray == {~rd_gray_seen[PTR_W-1:PTR_W-2], rd_gray_seen[PTR_W-3:0]};
  assign write = in_valid & ~full;
  assign lost  = in_valid & full;

  // Gap mark for the next word written
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      gap_pending <= 1'b1;
    end else begin
      gap_pending <= ~write;
    end
  end

  // Write pointer
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      entry[wr_bin[ADDR_W-1:0]] <= {gap_pending, in_data};
    end
  end

  // Lost words, saturating
  assign drop_bin = drop_from_gray(drop_gray);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      drop_gray <= '0;
    end else if (lost && drop_bin != '1) begin
      drop_gray <= drop_to_gray(drop_bin + 1'b1);
    end
  end

  // Lost words, wrapping
  // The saturated count stops moving, so every loss also steps a Johnson
  // count, whose states differ in one bit from step to step.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      lost_gray <= '0;
    end else if (lost) begin
      lost_gray <= {lost_gray[LOST_COUNT_W-2:0], ~lost_gray[LOST_COUNT_W-1]};
    end
  end

  for (genvar i = 0; i < PTR_W; i++) begin : g_rd_ptr_sync
    skt_sync u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_seen[i])
    );
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  for (genvar i = 0; i < PTR_W; i++) begin : g_wr_ptr_sync
    skt_sync u_sync (
      .clk   (clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_seen[i])
    );
  end

  for (genvar i = 0; i < DROP_COUNT_W; i++) begin : g_drop_sync
    skt_sync u_sync (
      .clk   (clk),
      .rst_n (rd_rst_n),
      .d     (drop_gray[i]),
      .q     (drop_gray_seen[i])
    );
  end

  for (genvar i = 0; i < LOST_COUNT_W; i++) begin : g_lost_sync
    skt_sync u_sync (
      .clk   (clk),
      .rst_n (rd_rst_n),
      .d     (lost_gray[i]),
      .q     (lost_gray_seen[i])
    );
  end

  // Both counts are cleared by the same edge, so a reset never shows the
  // lost count moving while the dropped count is nonzero.
  always_ff @(posedge clk) begin
    if (!rd_rst_n) begin
      wr_bin_seen  <= '0;
      stat_dropped <= '0;
      stat_lost    <= '0;
    end else begin
      wr_bin_seen  <= from_gray(wr_gray_seen);
      stat_dropped <= drop_from_gray(drop_gray_seen);
      stat_lost    <= lost_gray_seen;
    end
  end

  // Read pointer
  always_ff @(posedge clk) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end
  end

  assign rd_count = wr_bin_seen - rd_bin;
  assign rd_word  = entry[rd_bin[ADDR_W-1:0]][127:0];
  assign rd_gap   = entry[rd_bin[ADDR_W-1:0]][128];

  rd_pop_not_empty : assert property (@(posedge clk) !rd_rst_n || !rd_pop || rd_count != '0);

endmodule
