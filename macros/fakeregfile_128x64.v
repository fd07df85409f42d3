// ----------------------------------------------------------------------------
// fakeregfile_128x64.v : behavioural model, one read and one write port
// ----------------------------------------------------------------------------
module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input  [6:0]      raddr_in,
  output reg [63:0] rdata_out,
  input             wen_in,
  input  [6:0]      waddr_in,
  input  [63:0]     wdata_in,
  input  [63:0]     wmask_in
);

  reg [63:0] mem [0:127];

  // Write under mask
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read, old word on a same-edge write, unknown without a read
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
