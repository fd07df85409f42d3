// ----------------------------------------------------------------------------
// fft_switch_memories.sv : empty memory macros for the fft_switch proofs
// ----------------------------------------------------------------------------
// The proofs compare no memory word, so the macros return zeros and hold no
// state, which keeps the solver's state small.

module fakeregfile_64x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output [63:0] rdata_out,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  assign rdata_out = '0;

endmodule

module fakeregfile_128x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  assign rdata_out = '0;

endmodule
