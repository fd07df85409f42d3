// ----------------------------------------------------------------------------
// skt_reset_sync.sv : asynchronous assert, synchronous release
// ----------------------------------------------------------------------------
module skt_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test bypass
  // In scan shift the output follows the input, so that every reset net
  // comes from the reset ports, which the shift constraints hold inactive,
  // and not from a flop clocked by scan_clk. The select is built from kit
  // cells, because synthesis otherwise adds a consensus term through which
  // the raw reset still reaches the registers when test_mode is 0.
  logic normal_mode;

  INVx2_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (normal_mode)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (stage2),
    .A2 (normal_mode),
    .B1 (rst_in_n),
    .B2 (test_mode),
    .Y  (rst_out_n)
  );

endmodule
