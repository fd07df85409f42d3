// ----------------------------------------------------------------------------
// skt_fft_butterfly.sv : registered radix-2 sum and difference
// ----------------------------------------------------------------------------
module skt_fft_butterfly #(
  parameter int IN_W = 16
) (
  input  logic                clk,
  input  logic [2*IN_W-1:0]   first,
  input  logic [2*IN_W-1:0]   second,
  input  logic                rotate,
  output logic [2*IN_W+1:0]   sum,
  output logic [2*IN_W+1:0]   difference
);

  localparam int OUT_W = IN_W + 1;

  logic signed [IN_W-1:0]  first_re;
  logic signed [IN_W-1:0]  first_im;
  logic signed [IN_W-1:0]  second_re;
  logic signed [IN_W-1:0]  second_im;
  logic signed [OUT_W-1:0] sum_re;
  logic signed [OUT_W-1:0] sum_im;
  logic signed [OUT_W-1:0] diff_re;
  logic signed [OUT_W-1:0] diff_im;

  assign first_re  = first[IN_W-1:0];
  assign first_im  = first[2*IN_W-1:IN_W];
  assign second_re = second[IN_W-1:0];
  assign second_im = second[2*IN_W-1:IN_W];

  assign sum_re = OUT_W'(first_re) + OUT_W'(second_re);
  assign sum_im = OUT_W'(first_im) + OUT_W'(second_im);

  // Difference, times -i when rotate is set
  always_comb begin
    if (rotate) begin
      diff_re = OUT_W'(first_im) - OUT_W'(second_im);
      diff_im = OUT_W'(second_re) - OUT_W'(first_re);
    end else begin
      diff_re = OUT_W'(first_re) - OUT_W'(second_re);
      diff_im = OUT_W'(first_im) - OUT_W'(second_im);
    end
  end

  always_ff @(posedge clk) begin
    sum        <= {sum_im, sum_re};
    difference <= {diff_im, diff_re};
  end

endmodule
