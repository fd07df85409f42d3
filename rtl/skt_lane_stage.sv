// ----------------------------------------------------------------------------
// skt_lane_cfg.sv : configuration register stage beside one lane
// ----------------------------------------------------------------------------
module skt_lane_cfg (
  input  logic        clk,

  // From the shared configuration stage
  input  logic        enable,
  input  logic [9:0]  int_len,
  input  logic [4:0]  power_shift,
  input  logic        win_req,
  input  logic [7:0]  win_addr,
  input  logic [15:0] win_data,

  // To the lane
  output logic        lane_enable,
  output logic [9:0]  lane_int_len,
  output logic [4:0]  lane_power_shift,
  output logic        lane_win_req,
  output logic [7:0]  lane_win_addr,
  output logic [15:0] lane_win_data
);

  // Every lane has a copy of its own, so that the copy is placed beside its
  // partition and the wire across the die takes a cycle of its own. The keep
  // stops synthesis from joining the eight equal copies into one.
  (* keep *) logic        enable_q;
  (* keep *) logic [9:0]  int_len_q;
  (* keep *) logic [4:0]  power_shift_q;
  (* keep *) logic        win_req_q;
  (* keep *) logic [7:0]  win_addr_q;
  (* keep *) logic [15:0] win_data_q;

  always_ff @(posedge clk) begin
    enable_q      <= enable;
    int_len_q     <= int_len;
    power_shift_q <= power_shift;
    win_req_q     <= win_req;
    win_addr_q    <= win_addr;
    win_data_q    <= win_data;
  end

  assign lane_enable      = enable_q;
  assign lane_int_len     = int_len_q;
  assign lane_power_shift = power_shift_q;
  assign lane_win_req     = win_req_q;
  assign lane_win_addr    = win_addr_q;
  assign lane_win_data    = win_data_q;

endmodule
