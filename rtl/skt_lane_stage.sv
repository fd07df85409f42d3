// ----------------------------------------------------------------------------
// skt_lane_stage.sv : register stage beside one lane
// ----------------------------------------------------------------------------
module skt_lane_stage (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration from the shared stage
  input  logic        enable,
  input  logic [9:0]  int_len,
  input  logic [4:0]  power_shift,
  input  logic        win_req,
  input  logic [7:0]  win_addr,
  input  logic [15:0] win_data,

  // Configuration to the lane
  output logic        lane_enable,
  output logic [9:0]  lane_int_len,
  output logic [4:0]  lane_power_shift,
  output logic        lane_win_req,
  output logic [7:0]  lane_win_addr,
  output logic [15:0] lane_win_data,

  // Readout link
  input  logic         rd_ready,
  output logic         lane_rd_ready,
  input  logic         lane_rd_valid,
  input  logic         lane_rd_last,
  input  logic [131:0] lane_rd_data,
  output logic         rd_valid_seen,
  output logic         rd_last_seen,
  output logic [131:0] rd_data_seen,

  // Status from the lane
  input  logic        lane_win_ack,
  input  logic [31:0] lane_frames,
  input  logic [7:0]  lane_dropped,
  input  logic [1:0]  lane_lost,
  input  logic        lane_parked,

  // Status to the shared stage
  output logic        win_ack,
  output logic [31:0] frames,
  output logic [7:0]  dropped,
  output logic [1:0]  lost,
  output logic        parked
);

  // Configuration copies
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

  // Readout link
  // The item is copied beside the lane, so that the arbiter at the centre of
  // the die takes it from this register and not across the die from the
  // lane's port in the same cycle. The lane holds an item until it is taken,
  // so the copy is one cycle behind and otherwise equal.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_rd_ready <= 1'b0;
      rd_valid_seen <= 1'b0;
    end else begin
      lane_rd_ready <= rd_ready;
      rd_valid_seen <= lane_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_last_seen <= lane_rd_last;
    rd_data_seen <= lane_rd_data;
  end

  // Status
  always_ff @(posedge clk) begin
    win_ack <= lane_win_ack;
    frames  <= lane_frames;
    dropped <= lane_dropped;
    lost    <= lane_lost;
    parked  <= lane_parked;
  end

endmodule
