// ----------------------------------------------------------------------------
// skt_top.sv : Kampen-SKT top level
// ----------------------------------------------------------------------------
module skt_top
  import skt_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          axi_rst_n,
  output logic          axi_clk_out,

  // AXI4-Lite
  input  logic [15:0]   s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [15:0]   s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic          irq,

  // AXI4-Stream
  output logic [63:0]   m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          m_axis_tlast,

  // Lane ingest
  input  logic          lane_clk0,
  input  logic          lane_rst_n0,
  input  logic [127:0]  lane_data0,
  input  logic          lane_valid0,
  input  logic          lane_clk1,
  input  logic          lane_rst_n1,
  input  logic [127:0]  lane_data1,
  input  logic          lane_valid1,
  input  logic          lane_clk2,
  input  logic          lane_rst_n2,
  input  logic [127:0]  lane_data2,
  input  logic          lane_valid2,
  input  logic          lane_clk3,
  input  logic          lane_rst_n3,
  input  logic [127:0]  lane_data3,
  input  logic          lane_valid3,
  input  logic          lane_clk4,
  input  logic          lane_rst_n4,
  input  logic [127:0]  lane_data4,
  input  logic          lane_valid4,
  input  logic          lane_clk5,
  input  logic          lane_rst_n5,
  input  logic [127:0]  lane_data5,
  input  logic          lane_valid5,
  input  logic          lane_clk6,
  input  logic          lane_rst_n6,
  input  logic [127:0]  lane_data6,
  input  logic          lane_valid6,
  input  logic          lane_clk7,
  input  logic          lane_rst_n7,
  input  logic [127:0]  lane_data7,
  input  logic          lane_valid7,

  // Scan
  input  logic          scan_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  // Top chains are stitched in the flow, so scan_in[35:32] has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]   scan_out
);

  // Clocks
  logic         root_clk;
  logic         axi_clk;
  logic [7:0]   lane_clk_free;
  logic [7:0]   lane_clk_gated;
  logic         decision_clk;
  logic [7:0]   lane_gate_en;
  logic         decision_gate_en;

  skt_clock_root u_clock_root (
    .core_clk         (core_clk),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n),
    .lane_gate_en     (lane_gate_en),
    .decision_gate_en (decision_gate_en),
    .root_clk         (root_clk),
    .axi_clk          (axi_clk),
    .axi_clk_out      (axi_clk_out),
    .lane_clk_free    (lane_clk_free),
    .lane_clk_gated   (lane_clk_gated),
    .decision_clk     (decision_clk)
  );

  // Core reset
  logic         rst_n;

  skt_reset_sync u_core_reset_sync (
    .clk       (root_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // Register file
  logic [7:0]   lane_enable;
  logic [9:0]   int_len;
  logic [4:0]   power_shift;
  logic [15:0]  kurt_lo;
  logic [15:0]  kurt_hi;
  logic [15:0]  power_thr;
  logic [3:0]   limit_shift;
  logic [3:0]   floor_step;
  logic [7:0]   win_req;
  logic [7:0]   win_addr;
  logic [15:0]  win_data;
  logic         acc_req;
  logic         acc_write;
  logic         acc_limit;
  logic [10:0]  acc_index;
  logic [38:0]  acc_wdata;
  logic         acc_ack;
  logic [38:0]  acc_rdata;
  logic         init_req;
  logic         init_ack;
  logic         core_restart;
  logic         restart_seen;
  logic         init_done;
  logic         init_hold;
  logic [3:0]   drop_count;
  logic [3:0]   sweep_count;
  logic [7:0]   win_ack_q;
  logic [31:0]  frames_q [8];
  logic [7:0]   dropped_q [8];
  logic [1:0]   lost_q [8];
  logic [7:0]   parked_q;

  skt_regfile u_regfile (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (test_mode),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .lane_enable    (lane_enable),
    .int_len        (int_len),
    .power_shift    (power_shift),
    .kurt_lo        (kurt_lo),
    .kurt_hi        (kurt_hi),
    .power_thr      (power_thr),
    .limit_shift    (limit_shift),
    .floor_step     (floor_step),
    .win_req        (win_req),
    .win_addr       (win_addr),
    .win_data       (win_data),
    .win_ack        (win_ack_q),
    .acc_req        (acc_req),
    .acc_write      (acc_write),
    .acc_limit      (acc_limit),
    .acc_index      (acc_index),
    .acc_wdata      (acc_wdata),
    .acc_ack        (acc_ack),
    .acc_rdata      (acc_rdata),
    .init_req       (init_req),
    .init_ack       (init_ack),
    .core_restart   (core_restart),
    .restart_seen   (restart_seen),
    .init_done      (init_done),
    .lane_frames    (frames_q),
    .lane_dropped   (dropped_q),
    .lane_lost      (lost_q),
    .lane_parked    (parked_q),
    .drop_count     (drop_count),
    .sweep_count    (sweep_count)
  );

  // Lane configuration and status stage
  // The lanes sit far from the register file, so both directions take one
  // register on the free core clock here and a second one beside each lane.
  logic [7:0]   lane_enable_q;
  logic [9:0]   int_len_q;
  logic [4:0]   power_shift_q;
  logic [7:0]   win_req_q;
  logic [7:0]   win_addr_q;
  logic [15:0]  win_data_q;
  logic [7:0]   stat_win_ack;
  logic [31:0]  stat_frames [8];
  logic [7:0]   stat_dropped [8];
  logic [1:0]   stat_lost [8];
  logic [7:0]   stat_parked;

  always_ff @(posedge root_clk) begin
    lane_enable_q <= lane_enable;
    int_len_q     <= int_len;
    power_shift_q <= power_shift;
    win_req_q     <= win_req;
    win_addr_q    <= win_addr;
    win_data_q    <= win_data;
    win_ack_q     <= stat_win_ack;
    frames_q      <= stat_frames;
    dropped_q     <= stat_dropped;
    lost_q        <= stat_lost;
    parked_q      <= stat_parked;
  end

  // Per-lane register stage
  logic [7:0]   cfg_enable;
  logic [9:0]   cfg_int_len [8];
  logic [4:0]   cfg_power_shift [8];
  logic [7:0]   cfg_win_req;
  logic [7:0]   cfg_win_addr [8];
  logic [15:0]  cfg_win_data [8];
  logic [7:0]   lane_rd_valid;
  logic [7:0]   lane_rd_ready;
  logic [7:0]   lane_valid_seen;
  logic [7:0]   lane_win_ack;
  logic [31:0]  lane_frames [8];
  logic [7:0]   lane_dropped [8];
  logic [1:0]   lane_lost [8];
  logic [7:0]   lane_parked;
  logic [7:0]   rd_valid;
  logic [7:0]   rd_ready;
  logic [7:0]   rd_last;
  logic [131:0] rd_data [8];
  logic [7:0]   link_last;
  logic [131:0] link_data [8];

  skt_lane_stage u_stage0 (
    .clk              (root_clk),
    .rst_n            (rst_n),
    .enable           (lane_enable_q[0]),
    .int_len          (int_len_q),
    .power_shift      (power_shift_q),
    .win_req          (win_req_q[0]),
    .win_addr         (win_addr_q),
    .win_data         (win_data_q),
    .lane_enable      (cfg_enable[0]),
    .lane_int_len     (cfg_int_len[0]),
    .lane_power_shift (cfg_power_shift[0]),
    .lane_win_req     (cfg_win_req[0]),
    .lane_win_addr    (cfg_win_addr[0]),
    .lane_win_data    (cfg_win_data[0]),
    .rd_ready         (rd_ready[0]),
    .lane_rd_ready    (lane_rd_ready[0]),
    .lane_rd_valid    (rd_valid[0]),
    .rd_valid_seen    (lane_valid_seen[0]),
    .lane_rd_last     (rd_last[0]),
    .lane_rd_data     (rd_data[0]),
    .rd_last_seen     (link_last[0]),
    .rd_data_seen     (link_data[0]),
    .lane_win_ack     (lane_win_ack[0]),
    .lane_frames      (lane_frames[0]),
    .lane_dropped     (lane_dropped[0]),
    .lane_lost        (lane_lost[0]),
    .lane_parked      (lane_parked[0]),
    .win_ack          (stat_win_ack[0]),
    .frames           (stat_frames[0]),
    .dropped          (stat_dropped[0]),
    .lost             (stat_lost[0]),
    .parked           (stat_parked[0])
  );

  skt_lane_stage u_stage1 (
    .clk              (root_clk),
    .rst_n            (rst_n),
    .enable           (lane_enable_q[1]),
    .int_len          (int_len_q),
    .power_shift      (power_shift_q),
    .win_req          (win_req_q[1]),
    .win_addr         (win_addr_q),
    .win_data         (win_data_q),
    .lane_enable      (cfg_enable[1]),
    .lane_int_len     (cfg_int_len[1]),
    .lane_power_shift (cfg_power_shift[1]),
    .lane_win_req     (cfg_win_req[1]),
    .lane_win_addr    (cfg_win_addr[1]),
    .lane_win_data    (cfg_win_data[1]),
    .rd_ready         (rd_ready[1]),
    .lane_rd_ready    (lane_rd_ready[1]),
    .lane_rd_valid    (rd_valid[1]),
    .rd_valid_seen    (lane_valid_seen[1]),
    .lane_rd_last     (rd_last[1]),
    .lane_rd_data     (rd_data[1]),
    .rd_last_seen     (link_last[1]),
    .rd_data_seen     (link_data[1]),
    .lane_win_ack     (lane_win_ack[1]),
    .lane_frames      (lane_frames[1]),
    .lane_dropped     (lane_dropped[1]),
    .lane_lost        (lane_lost[1]),
    .lane_parked      (lane_parked[1]),
    .win_ack          (stat_win_ack[1]),
    .frames           (stat_frames[1]),
    .dropped          (stat_dropped[1]),
    .lost             (stat_lost[1]),
    .parked           (stat_parked[1])
  );

  skt_lane_stage u_stage2 (
    .clk              (root_clk),
    .rst_n            (rst_n),
    .enable           (lane_enable_q[2]),
    .int_len          (int_len_q),
    .power_shift      (power_shift_q),
    .win_req          (win_req_q[2]),
    .win_addr         (win_addr_q),
    .win_data         (win_data_q),
    .lane_enable      (cfg_enable[2]),
    .lane_int_len     (cfg_int_len[2]),
    .lane_power_shift (cfg_power_shift[2]),
    .lane_win_req     (cfg_win_req[2]),
    .lane_win_addr    (cfg_win_addr[2]),
    .lane_win_data    (cfg_win_data[2]),
    .rd_ready         (rd_ready[2]),
    .lane_rd_ready    (lane_rd_ready[2]),
    .lane_rd_valid    (rd_valid[2]),
    .rd_valid_seen    (lane_valid_seen[2]),
    .lane_rd_last     (rd_last[2]),
    .lane_rd_data     (rd_data[2]),
    .rd_last_seen     (link_last[2]),
    .rd_data_seen     (link_data[2]),
    .lane_win_ack     (lane_win_ack[2]),
    .lane_frames      (lane_frames[2]),
    .lane_dropped     (lane_dropped[2]),
    .lane_lost        (lane_lost[2]),
    .lane_parked      (lane_parked[2]),
    .win_ack          (stat_win_ack[2]),
    .frames           (stat_frames[2]),
    .dropped          (stat_dropped[2]),
    .lost             (stat_lost[2]),
    .parked           (stat_parked[2])
  );

  skt_lane_stage u_stage3 (
    .clk              (root_clk),
    .rst_n            (rst_n),
    .enable           (lane_enable_q[3]),
    .int_len          (int_len_q),
    .power_shift      (power_shift_q),
    .win_req          (win_req_q[3]),
    .win_addr         (win_addr_q),
    .win_data         (win_data_q),
    .lane_enable      (cfg_enable[3]),
    .lane_int_len     (cfg_int_len[3]),
    .lane_power_shift (cfg_power_shift[3]),
    .lane_win_req     (cfg_win_req[3]),
    .lane_win_addr    (cfg_win_addr[3]),
    .lane_win_data    (cfg_win_data[3]),
    .rd_ready         (rd_ready[3]),
    .lane_rd_ready    (lane_rd_ready[3]),
    .lane_rd_valid    (rd_valid[3]),
    .rd_valid_seen    (lane_valid_seen[3]),
    .lane_rd_last     (rd_last[3]),
    .lane_rd_data     (rd_data[3]),
    .rd_last_seen     (link_last[3]),
    .rd_data_seen     (link_data[3]),
    .lane_win_ack     (lane_win_ack[3]),
    .lane_frames      (lane_frames[3]),
    .lane_dropped     (lane_dropped[3]),
    .lane_lost        (lane_lost[3]),
    .lane_parked      (lane_parked[3]),
    .win_ack          (stat_win_ack[3]),
    .frames           (stat_frames[3]),
    .dropped          (stat_dropped[3]),
    .lost             (stat_lost[3]),
    .parked           (stat_parked[3])
  );

  skt_lane_stage u_stage4 (
    .clk              (root_clk),
    .rst_n            (rst_n),
    .enable           (lane_enable_q[4]),
    .int_len          (int_len_q),
    .power_shift      (power_shift_q),
    .win_req          (win_req_q[4]),
    .win_addr         (win_addr_q),
    .win_data         (win_data_q),
    .lane_enable      (cfg_enable[4]),
    .lane_int_len     (cfg_int_len[4]),
    .lane_power_shift (cfg_power_shift[4]),
    .lane_win_req     (cfg_win_req[4]),
    .lane_win_addr    (cfg_win_addr[4]),
    .lane_win_data    (cfg_win_data[4]),
    .rd_ready         (rd_ready[4]),
    .lane_rd_ready    (lane_rd_ready[4]),
    .lane_rd_valid    (rd_valid[4]),
    .rd_valid_seen    (lane_valid_seen[4]),
    .lane_rd_last     (rd_last[4]),
    .lane_rd_data     (rd_data[4]),
    .rd_last_seen     (link_last[4]),
    .rd_data_seen     (link_data[4]),
    .lane_win_ack     (lane_win_ack[4]),
    .lane_frames      (lane_frames[4]),
    .lane_dropped     (lane_dropped[4]),
    .lane_lost        (lane_lost[4]),
    .lane_parked      (lane_parked[4]),
    .win_ack          (stat_win_ack[4]),
    .frames           (stat_frames[4]),
    .dropped          (stat_dropped[4]),
    .lost             (stat_lost[4]),
    .parked           (stat_parked[4])
  );

  skt_lane_stage u_stage5 (
    .clk              (root_clk),
    .rst_n            (rst_n),
    .enable           (lane_enable_q[5]),
    .int_len          (int_len_q),
    .power_shift      (power_shift_q),
    .win_req          (win_req_q[5]),
    .win_addr         (win_addr_q),
    .win_data         (win_data_q),
    .lane_enable      (cfg_enable[5]),
    .lane_int_len     (cfg_int_len[5]),
    .lane_power_shift (cfg_power_shift[5]),
    .lane_win_req     (cfg_win_req[5]),
    .lane_win_addr    (cfg_win_addr[5]),
    .lane_win_data    (cfg_win_data[5]),
    .rd_ready         (rd_ready[5]),
    .lane_rd_ready    (lane_rd_ready[5]),
    .lane_rd_valid    (rd_valid[5]),
    .rd_valid_seen    (lane_valid_seen[5]),
    .lane_rd_last     (rd_last[5]),
    .lane_rd_data     (rd_data[5]),
    .rd_last_seen     (link_last[5]),
    .rd_data_seen     (link_data[5]),
    .lane_win_ack     (lane_win_ack[5]),
    .lane_frames      (lane_frames[5]),
    .lane_dropped     (lane_dropped[5]),
    .lane_lost        (lane_lost[5]),
    .lane_parked      (lane_parked[5]),
    .win_ack          (stat_win_ack[5]),
    .frames           (stat_frames[5]),
    .dropped          (stat_dropped[5]),
    .lost             (stat_lost[5]),
    .parked           (stat_parked[5])
  );

  skt_lane_stage u_stage6 (
    .clk              (root_clk),
    .rst_n            (rst_n),
    .enable           (lane_enable_q[6]),
    .int_len          (int_len_q),
    .power_shift      (power_shift_q),
    .win_req          (win_req_q[6]),
    .win_addr         (win_addr_q),
    .win_data         (win_data_q),
    .lane_enable      (cfg_enable[6]),
    .lane_int_len     (cfg_int_len[6]),
    .lane_power_shift (cfg_power_shift[6]),
    .lane_win_req     (cfg_win_req[6]),
    .lane_win_addr    (cfg_win_addr[6]),
    .lane_win_data    (cfg_win_data[6]),
    .rd_ready         (rd_ready[6]),
    .lane_rd_ready    (lane_rd_ready[6]),
    .lane_rd_valid    (rd_valid[6]),
    .rd_valid_seen    (lane_valid_seen[6]),
    .lane_rd_last     (rd_last[6]),
    .lane_rd_data     (rd_data[6]),
    .rd_last_seen     (link_last[6]),
    .rd_data_seen     (link_data[6]),
    .lane_win_ack     (lane_win_ack[6]),
    .lane_frames      (lane_frames[6]),
    .lane_dropped     (lane_dropped[6]),
    .lane_lost        (lane_lost[6]),
    .lane_parked      (lane_parked[6]),
    .win_ack          (stat_win_ack[6]),
    .frames           (stat_frames[6]),
    .dropped          (stat_dropped[6]),
    .lost             (stat_lost[6]),
    .parked           (stat_parked[6])
  );

  skt_lane_stage u_stage7 (
    .clk              (root_clk),
    .rst_n            (rst_n),
    .enable           (lane_enable_q[7]),
    .int_len          (int_len_q),
    .power_shift      (power_shift_q),
    .win_req          (win_req_q[7]),
    .win_addr         (win_addr_q),
    .win_data         (win_data_q),
    .lane_enable      (cfg_enable[7]),
    .lane_int_len     (cfg_int_len[7]),
    .lane_power_shift (cfg_power_shift[7]),
    .lane_win_req     (cfg_win_req[7]),
    .lane_win_addr    (cfg_win_addr[7]),
    .lane_win_data    (cfg_win_data[7]),
    .rd_ready         (rd_ready[7]),
    .lane_rd_ready    (lane_rd_ready[7]),
    .lane_rd_valid    (rd_valid[7]),
    .rd_valid_seen    (lane_valid_seen[7]),
    .lane_rd_last     (rd_last[7]),
    .lane_rd_data     (rd_data[7]),
    .rd_last_seen     (link_last[7]),
    .rd_data_seen     (link_data[7]),
    .lane_win_ack     (lane_win_ack[7]),
    .lane_frames      (lane_frames[7]),
    .lane_dropped     (lane_dropped[7]),
    .lane_lost        (lane_lost[7]),
    .lane_parked      (lane_parked[7]),
    .win_ack          (stat_win_ack[7]),
    .frames           (stat_frames[7]),
    .dropped          (stat_dropped[7]),
    .lost             (stat_lost[7]),
    .parked           (stat_parked[7])
  );

  // Readout arbiter
  // It reads each link through the copy beside its lane.
  logic         access_wait;
  logic         access_floor;
  logic [10:0]  access_index;
  logic         access_grant;
  logic         item_valid;
  logic [2:0]   item_lane;
  logic         item_last;
  logic [131:0] item_data;
  logic         arbiter_busy;

  skt_arbiter u_arbiter (
    .clk          (decision_clk),
    .rst_n        (rst_n),
    .rd_valid     (lane_valid_seen),
    .rd_last      (link_last),
    .rd_data      (link_data),
    .rd_ready     (rd_ready),
    .hold         (init_hold),
    .access_wait  (access_wait),
    .access_floor (access_floor),
    .access_index (access_index),
    .access_grant (access_grant),
    .item_valid   (item_valid),
    .item_lane    (item_lane),
    .item_last    (item_last),
    .item_data    (item_data),
    .busy         (arbiter_busy)
  );

  // Decision pipeline
  logic         rec_valid;
  logic         rec_sweep;
  logic [63:0]  rec_beat0;
  logic [63:0]  rec_beat1;
  logic         decision_busy;

  skt_decision u_decision (
    .clk          (decision_clk),
    .rst_n        (rst_n),
    .item_valid   (item_valid),
    .item_lane    (item_lane),
    .item_last    (item_last),
    .item_data    (item_data),
    .access_grant (access_grant),
    .access_wait  (access_wait),
    .access_floor (access_floor),
    .access_index (access_index),
    .init_done    (init_done),
    .init_hold    (init_hold),
    .init_req     (init_req),
    .init_ack     (init_ack),
    .core_restart (core_restart),
    .restart_seen (restart_seen),
    .int_len      (int_len),
    .kurt_lo      (kurt_lo),
    .kurt_hi      (kurt_hi),
    .power_thr    (power_thr),
    .limit_shift  (limit_shift),
    .floor_step   (floor_step),
    .acc_req      (acc_req),
    .acc_write    (acc_write),
    .acc_limit    (acc_limit),
    .acc_index    (acc_index),
    .acc_wdata    (acc_wdata),
    .acc_ack      (acc_ack),
    .acc_rdata    (acc_rdata),
    .rec_valid    (rec_valid),
    .rec_sweep    (rec_sweep),
    .rec_beat0    (rec_beat0),
    .rec_beat1    (rec_beat1),
    .busy         (decision_busy)
  );

  // Decision clock enable
  // Held open in reset so that the gated flops see it. A lane's rd_valid
  // counts through its register beside the lane, since the lane holds it
  // until the item is taken.
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      decision_gate_en <= 1'b1;
    end else begin
      decision_gate_en <= arbiter_busy | decision_busy | (|lane_valid_seen);
    end
  end

  // Record queue
  logic [63:0]  queue_data;
  logic         queue_valid;
  logic         queue_ready;
  logic         queue_last;

  skt_record_queue u_record_queue (
    .clk           (root_clk),
    .rst_n         (rst_n),
    .push          (rec_valid),
    .push_sweep    (rec_sweep),
    .push_beat0    (rec_beat0),
    .push_beat1    (rec_beat1),
    .m_axis_tdata  (queue_data),
    .m_axis_tvalid (queue_valid),
    .m_axis_tready (queue_ready),
    .m_axis_tlast  (queue_last),
    .drop_count    (drop_count),
    .sweep_count   (sweep_count)
  );

  // Stream port slice
  // Every flop that m_axis_tready reaches is in this instance, which the
  // layout places under the stream pins as one clock group.
  skt_stream_slice u_stream_slice (
    .clk           (root_clk),
    .rst_n         (rst_n),
    .in_data       (queue_data),
    .in_valid      (queue_valid),
    .in_last       (queue_last),
    .in_ready      (queue_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  // Lane partitions

  skt_lane u_lane0 (
    .core_clk_free   (lane_clk_free[0]),
    .core_clk_gated  (lane_clk_gated[0]),
    .lane_clk        (lane_clk0),
    .core_rst_n      (core_rst_n),
    .lane_rst_n      (lane_rst_n0),
    .lane_data       (lane_data0),
    .lane_valid      (lane_valid0),
    .gate_en         (lane_gate_en[0]),
    .cfg_enable      (cfg_enable[0]),
    .cfg_int_len     (cfg_int_len[0]),
    .cfg_power_shift (cfg_power_shift[0]),
    .cfg_win_req     (cfg_win_req[0]),
    .cfg_win_addr    (cfg_win_addr[0]),
    .cfg_win_data    (cfg_win_data[0]),
    .stat_win_ack    (lane_win_ack[0]),
    .rd_valid        (rd_valid[0]),
    .rd_ready        (lane_rd_ready[0]),
    .rd_last         (rd_last[0]),
    .rd_data         (rd_data[0]),
    .stat_frames     (lane_frames[0]),
    .stat_dropped    (lane_dropped[0]),
    .stat_lost       (lane_lost[0]),
    .stat_parked     (lane_parked[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  skt_lane u_lane1 (
    .core_clk_free   (lane_clk_free[1]),
    .core_clk_gated  (lane_clk_gated[1]),
    .lane_clk        (lane_clk1),
    .core_rst_n      (core_rst_n),
    .lane_rst_n      (lane_rst_n1),
    .lane_data       (lane_data1),
    .lane_valid      (lane_valid1),
    .gate_en         (lane_gate_en[1]),
    .cfg_enable      (cfg_enable[1]),
    .cfg_int_len     (cfg_int_len[1]),
    .cfg_power_shift (cfg_power_shift[1]),
    .cfg_win_req     (cfg_win_req[1]),
    .cfg_win_addr    (cfg_win_addr[1]),
    .cfg_win_data    (cfg_win_data[1]),
    .stat_win_ack    (lane_win_ack[1]),
    .rd_valid        (rd_valid[1]),
    .rd_ready        (lane_rd_ready[1]),
    .rd_last         (rd_last[1]),
    .rd_data         (rd_data[1]),
    .stat_frames     (lane_frames[1]),
    .stat_dropped    (lane_dropped[1]),
    .stat_lost       (lane_lost[1]),
    .stat_parked     (lane_parked[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  skt_lane u_lane2 (
    .core_clk_free   (lane_clk_free[2]),
    .core_clk_gated  (lane_clk_gated[2]),
    .lane_clk        (lane_clk2),
    .core_rst_n      (core_rst_n),
    .lane_rst_n      (lane_rst_n2),
    .lane_data       (lane_data2),
    .lane_valid      (lane_valid2),
    .gate_en         (lane_gate_en[2]),
    .cfg_enable      (cfg_enable[2]),
    .cfg_int_len     (cfg_int_len[2]),
    .cfg_power_shift (cfg_power_shift[2]),
    .cfg_win_req     (cfg_win_req[2]),
    .cfg_win_addr    (cfg_win_addr[2]),
    .cfg_win_data    (cfg_win_data[2]),
    .stat_win_ack    (lane_win_ack[2]),
    .rd_valid        (rd_valid[2]),
    .rd_ready        (lane_rd_ready[2]),
    .rd_last         (rd_last[2]),
    .rd_data         (rd_data[2]),
    .stat_frames     (lane_frames[2]),
    .stat_dropped    (lane_dropped[2]),
    .stat_lost       (lane_lost[2]),
    .stat_parked     (lane_parked[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  skt_lane u_lane3 (
    .core_clk_free   (lane_clk_free[3]),
    .core_clk_gated  (lane_clk_gated[3]),
    .lane_clk        (lane_clk3),
    .core_rst_n      (core_rst_n),
    .lane_rst_n      (lane_rst_n3),
    .lane_data       (lane_data3),
    .lane_valid      (lane_valid3),
    .gate_en         (lane_gate_en[3]),
    .cfg_enable      (cfg_enable[3]),
    .cfg_int_len     (cfg_int_len[3]),
    .cfg_power_shift (cfg_power_shift[3]),
    .cfg_win_req     (cfg_win_req[3]),
    .cfg_win_addr    (cfg_win_addr[3]),
    .cfg_win_data    (cfg_win_data[3]),
    .stat_win_ack    (lane_win_ack[3]),
    .rd_valid        (rd_valid[3]),
    .rd_ready        (lane_rd_ready[3]),
    .rd_last         (rd_last[3]),
    .rd_data         (rd_data[3]),
    .stat_frames     (lane_frames[3]),
    .stat_dropped    (lane_dropped[3]),
    .stat_lost       (lane_lost[3]),
    .stat_parked     (lane_parked[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  skt_lane u_lane4 (
    .core_clk_free   (lane_clk_free[4]),
    .core_clk_gated  (lane_clk_gated[4]),
    .lane_clk        (lane_clk4),
    .core_rst_n      (core_rst_n),
    .lane_rst_n      (lane_rst_n4),
    .lane_data       (lane_data4),
    .lane_valid      (lane_valid4),
    .gate_en         (lane_gate_en[4]),
    .cfg_enable      (cfg_enable[4]),
    .cfg_int_len     (cfg_int_len[4]),
    .cfg_power_shift (cfg_power_shift[4]),
    .cfg_win_req     (cfg_win_req[4]),
    .cfg_win_addr    (cfg_win_addr[4]),
    .cfg_win_data    (cfg_win_data[4]),
    .stat_win_ack    (lane_win_ack[4]),
    .rd_valid        (rd_valid[4]),
    .rd_ready        (lane_rd_ready[4]),
    .rd_last         (rd_last[4]),
    .rd_data         (rd_data[4]),
    .stat_frames     (lane_frames[4]),
    .stat_dropped    (lane_dropped[4]),
    .stat_lost       (lane_lost[4]),
    .stat_parked     (lane_parked[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  skt_lane u_lane5 (
    .core_clk_free   (lane_clk_free[5]),
    .core_clk_gated  (lane_clk_gated[5]),
    .lane_clk        (lane_clk5),
    .core_rst_n      (core_rst_n),
    .lane_rst_n      (lane_rst_n5),
    .lane_data       (lane_data5),
    .lane_valid      (lane_valid5),
    .gate_en         (lane_gate_en[5]),
    .cfg_enable      (cfg_enable[5]),
    .cfg_int_len     (cfg_int_len[5]),
    .cfg_power_shift (cfg_power_shift[5]),
    .cfg_win_req     (cfg_win_req[5]),
    .cfg_win_addr    (cfg_win_addr[5]),
    .cfg_win_data    (cfg_win_data[5]),
    .stat_win_ack    (lane_win_ack[5]),
    .rd_valid        (rd_valid[5]),
    .rd_ready        (lane_rd_ready[5]),
    .rd_last         (rd_last[5]),
    .rd_data         (rd_data[5]),
    .stat_frames     (lane_frames[5]),
    .stat_dropped    (lane_dropped[5]),
    .stat_lost       (lane_lost[5]),
    .stat_parked     (lane_parked[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  skt_lane u_lane6 (
    .core_clk_free   (lane_clk_free[6]),
    .core_clk_gated  (lane_clk_gated[6]),
    .lane_clk        (lane_clk6),
    .core_rst_n      (core_rst_n),
    .lane_rst_n      (lane_rst_n6),
    .lane_data       (lane_data6),
    .lane_valid      (lane_valid6),
    .gate_en         (lane_gate_en[6]),
    .cfg_enable      (cfg_enable[6]),
    .cfg_int_len     (cfg_int_len[6]),
    .cfg_power_shift (cfg_power_shift[6]),
    .cfg_win_req     (cfg_win_req[6]),
    .cfg_win_addr    (cfg_win_addr[6]),
    .cfg_win_data    (cfg_win_data[6]),
    .stat_win_ack    (lane_win_ack[6]),
    .rd_valid        (rd_valid[6]),
    .rd_ready        (lane_rd_ready[6]),
    .rd_last         (rd_last[6]),
    .rd_data         (rd_data[6]),
    .stat_frames     (lane_frames[6]),
    .stat_dropped    (lane_dropped[6]),
    .stat_lost       (lane_lost[6]),
    .stat_parked     (lane_parked[6]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  skt_lane u_lane7 (
    .core_clk_free   (lane_clk_free[7]),
    .core_clk_gated  (lane_clk_gated[7]),
    .lane_clk        (lane_clk7),
    .core_rst_n      (core_rst_n),
    .lane_rst_n      (lane_rst_n7),
    .lane_data       (lane_data7),
    .lane_valid      (lane_valid7),
    .gate_en         (lane_gate_en[7]),
    .cfg_enable      (cfg_enable[7]),
    .cfg_int_len     (cfg_int_len[7]),
    .cfg_power_shift (cfg_power_shift[7]),
    .cfg_win_req     (cfg_win_req[7]),
    .cfg_win_addr    (cfg_win_addr[7]),
    .cfg_win_data    (cfg_win_data[7]),
    .stat_win_ack    (lane_win_ack[7]),
    .rd_valid        (rd_valid[7]),
    .rd_ready        (lane_rd_ready[7]),
    .rd_last         (rd_last[7]),
    .rd_data         (rd_data[7]),
    .stat_frames     (lane_frames[7]),
    .stat_dropped    (lane_dropped[7]),
    .stat_lost       (lane_lost[7]),
    .stat_parked     (lane_parked[7]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  // Top scan chains
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_CHAINS] = '0;

endmodule
