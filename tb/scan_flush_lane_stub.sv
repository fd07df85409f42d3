// ----------------------------------------------------------------------------
// scan_flush_lane_stub.sv : lane stand-in wiring scan_out to scan_in
// ----------------------------------------------------------------------------
module skt_lane (
  input  logic         core_clk_free,
  input  logic         core_clk_gated,
  input  logic         lane_clk,
  input  logic         core_rst_n,
  input  logic         lane_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         cfg_enable,
  input  logic [9:0]   cfg_int_len,
  input  logic [4:0]   cfg_power_shift,
  input  logic         cfg_win_req,
  input  logic [7:0]   cfg_win_addr,
  input  logic [15:0]  cfg_win_data,
  output logic         stat_win_ack,
  output logic         stat_parked,
  output logic [7:0]   stat_dropped,
  output logic [1:0]   stat_lost,
  output logic [31:0]  stat_frames,
  output logic         gate_en,
  input  logic [127:0] lane_data,
  input  logic         lane_valid,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [131:0] rd_data,
  output logic         rd_last
);

  assign scan_out     = scan_in;

  assign stat_win_ack = 1'b0;
  assign stat_parked  = 1'b0;
  assign stat_dropped = '0;
  assign stat_lost    = '0;
  assign stat_frames  = '0;
  assign gate_en      = 1'b1;
  assign rd_valid     = 1'b0;
  assign rd_data      = '0;
  assign rd_last      = 1'b0;

endmodule
