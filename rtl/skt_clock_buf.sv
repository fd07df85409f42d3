// ----------------------------------------------------------------------------
// skt_clock_buf.sv : clock buffer for a forwarded clock
// ----------------------------------------------------------------------------
module skt_clock_buf (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4f_ASAP7_75t_R u_buf (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
