// ----------------------------------------------------------------------------
// skt_fft_twiddle.sv : pipelined complex multiply with rounding
// ----------------------------------------------------------------------------
module skt_fft_twiddle #(
  parameter int IN_W  = 23,
  parameter int OUT_W = 23
) (
  input  logic                    clk,
  input  logic [2*IN_W-1:0]       data_in,
  input  logic signed [15:0]      w_re,
  input  logic signed [15:0]      w_diff,
  input  logic signed [15:0]      w_sum,
  output logic [2*OUT_W-1:0]      data_out
);

  localparam int WIDE_W  = IN_W + 1;
  localparam int CHUNK_W = 6;
  localparam int CHUNKS  = (WIDE_W + CHUNK_W - 1) / CHUNK_W;
  localparam int TOP_W   = WIDE_W - (CHUNKS - 1) * CHUNK_W;
  localparam int SUM_W   = OUT_W + 14;

  logic signed [IN_W-1:0]     d_re;
  logic signed [IN_W-1:0]     d_im;
  logic signed [WIDE_W-1:0]   re_wide;
  logic signed [WIDE_W-1:0]   im_wide;
  logic signed [WIDE_W-1:0]   both_wide;
  logic signed [CHUNK_W:0]    re_chunk   [CHUNKS];
  logic signed [CHUNK_W:0]    im_chunk   [CHUNKS];
  logic signed [CHUNK_W:0]    both_chunk [CHUNKS];
  logic signed [CHUNK_W+16:0] both_re    [CHUNKS];
  logic signed [CHUNK_W+16:0] re_diff    [CHUNKS];
  logic signed [CHUNK_W+16:0] im_sum     [CHUNKS];
  logic signed [CHUNK_W+17:0] re_part    [CHUNKS];
  logic signed [CHUNK_W+17:0] im_part    [CHUNKS];
  logic signed [SUM_W-1:0]    re_total;
  logic signed [SUM_W-1:0]    im_total;

  // Three products: re = wr*(dr+di) - di*(wr+wi), im = wr*(dr+di) + dr*(wi-wr)
  assign d_re = data_in[IN_W-1:0];
  assign d_im = data_in[2*IN_W-1:IN_W];

  always_ff @(posedge clk) begin
    re_wide   <= WIDE_W'(d_re);
    im_wide   <= WIDE_W'(d_im);
    both_wide <= WIDE_W'(d_re) + WIDE_W'(d_im);
  end

  // Operand split into chunks, the top one signed
  for (genvar c = 0; c < CHUNKS - 1; c++) begin : g_chunk
    assign re_chunk[c]   = {1'b0, re_wide[CHUNK_W*c+CHUNK_W-1:CHUNK_W*c]};
    assign im_chunk[c]   = {1'b0, im_wide[CHUNK_W*c+CHUNK_W-1:CHUNK_W*c]};
    assign both_chunk[c] = {1'b0, both_wide[CHUNK_W*c+CHUNK_W-1:CHUNK_W*c]};
  end

  assign re_chunk[CHUNKS-1]   = (CHUNK_W+1)'($signed(re_wide[WIDE_W-1:WIDE_W-TOP_W]));
  assign im_chunk[CHUNKS-1]   = (CHUNK_W+1)'($signed(im_wide[WIDE_W-1:WIDE_W-TOP_W]));
  assign both_chunk[CHUNKS-1] = (CHUNK_W+1)'($signed(both_wide[WIDE_W-1:WIDE_W-TOP_W]));

  // Partial products
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHUNKS; c++) begin
      both_re[c] <= both_chunk[c] * w_re;
      re_diff[c] <= re_chunk[c] * w_diff;
      im_sum[c]  <= im_chunk[c] * w_sum;
    end
  end

  // Chunk sums
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHUNKS; c++) begin
      re_part[c] <= (CHUNK_W+18)'(both_re[c]) - (CHUNK_W+18)'(im_sum[c]);
      im_part[c] <= (CHUNK_W+18)'(both_re[c]) + (CHUNK_W+18)'(re_diff[c]);
    end
  end

  // Sum and round
  always_comb begin
    re_total = SUM_W'(8192);
    im_total = SUM_W'(8192);
    for (int c = 0; c < CHUNKS; c++) begin
      re_total = re_total + (SUM_W'(re_part[c]) <<< (CHUNK_W * c));
      im_total = im_total + (SUM_W'(im_part[c]) <<< (CHUNK_W * c));
    end
  end

  always_ff @(posedge clk) begin
    data_out <= {OUT_W'(im_total >>> 14), OUT_W'(re_total >>> 14)};
  end

endmodule
