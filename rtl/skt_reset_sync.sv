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
  // and not from a flop clocked by scan_clk.
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
