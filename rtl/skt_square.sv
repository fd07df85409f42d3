// ----------------------------------------------------------------------------
// skt_square.sv : pipelined square from byte chunks
// ----------------------------------------------------------------------------
module skt_square (
  input  logic               clk,
  input  logic signed [24:0] value,
  output logic        [47:0] square
);

  logic signed [8:0]  high;
  logic signed [8:0]  middle;
  logic signed [8:0]  low;
  logic signed [17:0] high_high;
  logic signed [17:0] high_middle;
  logic signed [17:0] high_low;
  logic        [15:0] middle_middle;
  logic        [15:0] middle_low;
  logic        [15:0] low_low;
  logic signed [33:0] upper_sum;
  logic        [24:0] lower_sum;

  // Chunks, the top one signed
  assign high   = value[24:16];
  assign middle = {1'b0, value[15:8]};
  assign low    = {1'b0, value[7:0]};

  // Chunk products
  always_ff @(posedge clk) begin
    high_high     <= high * high;
    high_middle   <= high * middle;
    high_low      <= high * low;
    middle_middle <= value[15:8] * value[15:8];
    middle_low    <= value[15:8] * value[7:0];
    low_low       <= value[7:0] * value[7:0];
  end

  // Products of weight 2^16 and up, and below
  always_ff @(posedge clk) begin
    upper_sum <= (34'(high_high) <<< 16) + (34'(high_middle) <<< 9) + (34'(high_low) <<< 1)
               + 34'($signed({1'b0, middle_middle}));
    lower_sum <= (25'(middle_low) << 9) + 25'(low_low);
  end

  // The sum is taken modulo 2^48, which holds every square that the
  // transform can produce.
  always_ff @(posedge clk) begin
    square <= 48'(upper_sum <<< 16) + 48'(lower_sum);
  end

endmodule
