// ----------------------------------------------------------------------------
// skt_square.sv : pipelined square from six-bit chunks
// ----------------------------------------------------------------------------
module skt_square (
  input  logic               clk,
  input  logic signed [24:0] value,
  output logic        [47:0] square
);

  logic signed [6:0]  top;
  logic        [5:0]  chunk [3];
  logic        [11:0] chunk_square [3];
  logic        [11:0] top_square;
  logic        [47:0] squares;
  logic        [11:0] cross_01;
  logic        [11:0] cross_02;
  logic        [11:0] cross_12;
  logic signed [12:0] cross_top [3];
  logic        [47:0] partial;
  logic        [28:0] high_cross;

  // Chunks, the top one signed
  assign top      = value[24:18];
  assign chunk[2] = value[17:12];
  assign chunk[1] = value[11:6];
  assign chunk[0] = value[5:0];

  for (genvar c = 0; c < 3; c++) begin : g_chunk
    assign chunk_square[c] = chunk[c] * chunk[c];
  end

  assign top_square = 12'(top * top);

  // Chunk products. The chunk squares do not overlap, and the top square
  // only loses its bit of weight 2^48.
  always_ff @(posedge clk) begin
    squares  <= {top_square, chunk_square[2], chunk_square[1], chunk_square[0]};
    cross_01 <= chunk[0] * chunk[1];
    cross_02 <= chunk[0] * chunk[2];
    cross_12 <= chunk[1] * chunk[2];
    for (int c = 0; c < 3; c++) begin
      cross_top[c] <= top * $signed({1'b0, chunk[c]});
    end
  end

  // Cross terms of weight 2^7 and 2^19, the upper ones modulo 2^29
  always_ff @(posedge clk) begin
    partial    <= squares + {23'h0, 18'(cross_01) + {cross_02, 6'h0}, 7'h0};
    high_cross <= 29'(cross_top[0]) + 29'(cross_12) + (29'(cross_top[1]) <<< 6)
                + (29'(cross_top[2]) <<< 12);
  end

  // The sum is taken modulo 2^48, which holds every square that the
  // transform can produce.
  always_ff @(posedge clk) begin
    square <= partial + {high_cross, 19'h0};
  end

endmodule
