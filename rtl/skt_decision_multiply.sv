// ----------------------------------------------------------------------------
// skt_decision_multiply.sv : pipelined unsigned multiplier by operand chunks
// ----------------------------------------------------------------------------
module skt_decision_multiply #(
  parameter int A_W      = 12,
  parameter int B_W      = 32,
  parameter int A_CHUNKS = 2,
  parameter int B_CHUNKS = 2,
  parameter int STAGES   = 2
) (
  input  logic               clk,
  input  logic [A_W-1:0]     a,
  input  logic [B_W-1:0]     b,
  output logic [A_W+B_W-1:0] product
);

  localparam int P_W       = A_W + B_W;
  localparam int A_CHUNK_W = (A_W + A_CHUNKS - 1) / A_CHUNKS;
  localparam int B_CHUNK_W = (B_W + B_CHUNKS - 1) / B_CHUNKS;
  localparam int PART_W    = A_CHUNK_W + B_CHUNK_W;
  localparam int ROW_W     = A_CHUNK_W + B_CHUNKS * B_CHUNK_W;

  logic [A_CHUNKS*A_CHUNK_W-1:0] a_wide;
  logic [B_CHUNKS*B_CHUNK_W-1:0] b_wide;
  logic [PART_W-1:0]             part [A_CHUNKS][B_CHUNKS];
  logic [P_W-1:0]                sum;

  assign a_wide = (A_CHUNKS*A_CHUNK_W)'(a);
  assign b_wide = (B_CHUNKS*B_CHUNK_W)'(b);

  // Chunk products
  always_ff @(posedge clk) begin
    for (int i = 0; i < A_CHUNKS; i++) begin
      for (int j = 0; j < B_CHUNKS; j++) begin
        part[i][j] <= PART_W'(a_wide[i*A_CHUNK_W +: A_CHUNK_W]) * PART_W'(b_wide[j*B_CHUNK_W +: B_CHUNK_W]);
      end
    end
  end

  if (STAGES == 3) begin : g_rows

    // Row sums, one for each chunk of a
    logic [ROW_W-1:0] row_next [A_CHUNKS];
    logic [ROW_W-1:0] row [A_CHUNKS];

    always_comb begin
      for (int i = 0; i < A_CHUNKS; i++) begin
        row_next[i] = '0;
        for (int j = 0; j < B_CHUNKS; j++) begin
          row_next[i] = row_next[i] + (ROW_W'(part[i][j]) << (j * B_CHUNK_W));
        end
      end
    end

    always_ff @(posedge clk) begin
      row <= row_next;
    end

    // Sum of the rows
    always_comb begin
      sum = '0;
      for (int i = 0; i < A_CHUNKS; i++) begin
        sum = sum + (P_W'(row[i]) << (i * A_CHUNK_W));
      end
    end

  end else begin : g_parts

    // Sum of the chunk products
    always_comb begin
      sum = '0;
      for (int i = 0; i < A_CHUNKS; i++) begin
        for (int j = 0; j < B_CHUNKS; j++) begin
          sum = sum + (P_W'(part[i][j]) << (i * A_CHUNK_W + j * B_CHUNK_W));
        end
      end
    end

  end

  always_ff @(posedge clk) begin
    product <= sum;
  end

endmodule
