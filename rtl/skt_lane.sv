// ----------------------------------------------------------------------------
// skt_lane.sv : lane partition top
// ----------------------------------------------------------------------------
module skt_lane
  import skt_pkg::*;
(
  // Clocks and resets
  input  logic                    core_clk_free,
  input  logic                    core_clk_gated,
  input  logic                    lane_clk,
  input  logic                    core_rst_n,
  input  logic                    lane_rst_n,

  // Samples
  input  logic [127:0]            lane_data,
  input  logic                    lane_valid,

  // Clock enable
  output logic                    gate_en,

  // Configuration
  input  logic                    cfg_enable,
  input  logic [INT_LEN_W-1:0]    cfg_int_len,
  input  logic [SHIFT_W-1:0]      cfg_power_shift,
  input  logic                    cfg_win_req,
  input  logic [7:0]              cfg_win_addr,
  input  logic [COEF_W-1:0]       cfg_win_data,
  output logic                    stat_win_ack,

  // Readout link
  output logic                    rd_valid,
  input  logic                    rd_ready,
  output logic                    rd_last,
  output logic [RD_W-1:0]         rd_data,

  // Status
  output logic [31:0]             stat_frames,
  output logic [DROP_COUNT_W-1:0] stat_dropped,
  output logic [LOST_COUNT_W-1:0] stat_lost,
  output logic                    stat_parked,

  // Test
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [LANE_CHAINS-1:0]  scan_in,
  output logic [LANE_CHAINS-1:0]  scan_out
);

  logic                   rst_n;

  logic                   cfg_enable_q;
  logic [INT_LEN_W-1:0]   cfg_int_len_q;
  logic [SHIFT_W-1:0]     cfg_power_shift_q;
  logic                   cfg_win_req_q;
  logic [7:0]             cfg_win_addr_q;
  logic [COEF_W-1:0]      cfg_win_data_q;

  logic [5:0]             fifo_count;
  logic [127:0]           fifo_word;
  logic                   fifo_gap;
  logic                   fifo_pop;

  logic                   pass_valid;
  logic [1:0]             pass_kind;
  logic [6:0]             pass_k;
  logic                   pass_keep;
  logic                   pass_sweep;
  logic [31:0]            smp_new;

  logic                   win_wr;
  logic [7:0]             win_wr_addr;
  logic [COEF_W-1:0]      win_wr_data;
  logic                   win_busy;
  logic                   win_wr_done;

  logic                   ov_valid;
  logic [1:0]             ov_kind;
  logic                   ov_keep;
  logic                   ov_sweep;
  logic [6:0]             ov_k;
  logic [31:0]            ov_old;
  logic [31:0]            ov_new;
  logic                   overlap_busy;

  logic                   win_valid;
  logic [1:0]             win_kind;
  logic                   win_keep;
  logic                   win_sweep;
  logic [6:0]             win_k;
  logic [31:0]            win_a;
  logic [31:0]            win_b;
  logic                   window_busy;

  logic                   fft_valid;
  logic [1:0]             fft_kind;
  logic                   fft_keep;
  logic                   fft_sweep;
  logic                   fft_first;
  logic                   fft_last;
  logic [6:0]             fft_bin;
  logic [2*FFT_OUT_W-1:0] fft_a;
  logic [2*FFT_OUT_W-1:0] fft_b;
  logic                   fft_busy;

  logic                   pw_valid;
  logic [1:0]             pw_kind;
  logic                   pw_sweep;
  logic                   pw_first;
  logic                   pw_last;
  logic [6:0]             pw_bin;
  logic [POWER_W-1:0]     pw_p_a;
  logic [SQUARE_W-1:0]    pw_p2_a;
  logic [POWER_W-1:0]     pw_p_b;
  logic [SQUARE_W-1:0]    pw_p2_b;
  logic                   power_busy;

  logic [READOUT_SPACE_W-1:0] rdq_space;
  logic                   reserve_a;
  logic                   reserve_b;
  logic                   cancel_a;
  logic                   cancel_b;
  logic                   push_a;
  logic [RD_W-1:0]        item_a;
  logic                   push_b;
  logic [RD_W-1:0]        item_b;
  logic                   push_end;
  logic                   end_flush;
  logic [31:0]            end_frames;
  logic                   sweep_active;
  logic                   flush_found;
  logic                   accum_busy;
  logic                   readout_busy;

  // ==========================================================================
  // Core reset
  // ==========================================================================
  skt_reset_sync u_core_reset (
    .clk       (core_clk_free),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================
  // Every setting is taken into a flop at the boundary, because the wires
  // from the register file are long. The window address and data follow the
  // request toggle by the same cycle, so the handshake sees them together.
  always_ff @(posedge core_clk_free) begin
    cfg_enable_q      <= cfg_enable;
    cfg_int_len_q     <= cfg_int_len;
    cfg_power_shift_q <= cfg_power_shift;
    cfg_win_req_q     <= cfg_win_req;
    cfg_win_addr_q    <= cfg_win_addr;
    cfg_win_data_q    <= cfg_win_data;
  end

  // ==========================================================================
  // Ingest
  // ==========================================================================
  skt_ingest_fifo u_fifo (
    .lane_clk     (lane_clk),
    .lane_rst_n   (lane_rst_n),
    .lane_data    (lane_data),
    .lane_valid   (lane_valid),
    .test_mode    (test_mode),
    .clk          (core_clk_free),
    .rst_n        (rst_n),
    .rd_count     (fifo_count),
    .rd_word      (fifo_word),
    .rd_gap       (fifo_gap),
    .rd_pop       (fifo_pop),
    .stat_dropped (stat_dropped),
    .stat_lost    (stat_lost)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  skt_frame_seq u_seq (
    .clk          (core_clk_free),
    .rst_n        (rst_n),
    .cfg_enable   (cfg_enable_q),
    .cfg_int_len  (cfg_int_len_q),
    .cfg_win_req  (cfg_win_req_q),
    .cfg_win_addr (cfg_win_addr_q),
    .cfg_win_data (cfg_win_data_q),
    .stat_win_ack (stat_win_ack),
    .rd_count     (fifo_count),
    .rd_word      (fifo_word),
    .rd_gap       (fifo_gap),
    .rd_pop       (fifo_pop),
    .pass_valid   (pass_valid),
    .pass_kind    (pass_kind),
    .pass_k       (pass_k),
    .pass_keep    (pass_keep),
    .pass_sweep   (pass_sweep),
    .smp_new      (smp_new),
    .win_wr       (win_wr),
    .win_wr_addr  (win_wr_addr),
    .win_wr_data  (win_wr_data),
    .win_busy     (win_busy),
    .win_wr_done  (win_wr_done),
    .overlap_busy (overlap_busy),
    .window_busy  (window_busy),
    .fft_busy     (fft_busy),
    .power_busy   (power_busy),
    .accum_busy   (accum_busy),
    .readout_busy (readout_busy),
    .sweep_active (sweep_active),
    .flush_found  (flush_found),
    .gate_en      (gate_en),
    .stat_parked  (stat_parked),
    .stat_frames  (stat_frames)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================
  skt_overlap u_overlap (
    .clk        (core_clk_gated),
    .rst_n      (rst_n),
    .pass_valid (pass_valid),
    .pass_kind  (pass_kind),
    .pass_k     (pass_k),
    .pass_keep  (pass_keep),
    .pass_sweep (pass_sweep),
    .smp_new    (smp_new),
    .ov_valid   (ov_valid),
    .ov_kind    (ov_kind),
    .ov_keep    (ov_keep),
    .ov_sweep   (ov_sweep),
    .ov_k       (ov_k),
    .ov_old     (ov_old),
    .ov_new     (ov_new),
    .busy       (overlap_busy)
  );

  skt_window u_window (
    .clk         (core_clk_gated),
    .rst_n       (rst_n),
    .ov_valid    (ov_valid),
    .ov_kind     (ov_kind),
    .ov_keep     (ov_keep),
    .ov_sweep    (ov_sweep),
    .ov_k        (ov_k),
    .ov_old      (ov_old),
    .ov_new      (ov_new),
    .win_wr      (win_wr),
    .win_wr_addr (win_wr_addr),
    .win_wr_data (win_wr_data),
    .win_busy    (win_busy),
    .win_wr_done (win_wr_done),
    .win_valid   (win_valid),
    .win_kind    (win_kind),
    .win_keep    (win_keep),
    .win_sweep   (win_sweep),
    .win_k       (win_k),
    .win_a       (win_a),
    .win_b       (win_b),
    .busy        (window_busy)
  );

  skt_fft u_fft (
    .clk       (core_clk_gated),
    .rst_n     (rst_n),
    .win_valid (win_valid),
    .win_kind  (win_kind),
    .win_keep  (win_keep),
    .win_sweep (win_sweep),
    .win_k     (win_k),
    .win_a     (win_a),
    .win_b     (win_b),
    .fft_valid (fft_valid),
    .fft_kind  (fft_kind),
    .fft_keep  (fft_keep),
    .fft_sweep (fft_sweep),
    .fft_first (fft_first),
    .fft_last  (fft_last),
    .fft_bin   (fft_bin),
    .fft_a     (fft_a),
    .fft_b     (fft_b),
    .busy      (fft_busy)
  );

  skt_power u_power (
    .clk             (core_clk_gated),
    .rst_n           (rst_n),
    .cfg_power_shift (cfg_power_shift_q),
    .fft_valid       (fft_valid),
    .fft_kind        (fft_kind),
    .fft_keep        (fft_keep),
    .fft_sweep       (fft_sweep),
    .fft_first       (fft_first),
    .fft_last        (fft_last),
    .fft_bin         (fft_bin),
    .fft_a           (fft_a),
    .fft_b           (fft_b),
    .pw_valid        (pw_valid),
    .pw_kind         (pw_kind),
    .pw_keep         (),
    .pw_sweep        (pw_sweep),
    .pw_first        (pw_first),
    .pw_last         (pw_last),
    .pw_bin          (pw_bin),
    .pw_p_a          (pw_p_a),
    .pw_p2_a         (pw_p2_a),
    .pw_p_b          (pw_p_b),
    .pw_p2_b         (pw_p2_b),
    .busy            (power_busy)
  );

  // ==========================================================================
  // Accumulators and readout
  // ==========================================================================
  skt_accum u_accum (
    .clk          (core_clk_gated),
    .rst_n        (rst_n),
    .pass_valid   (pass_valid),
    .pass_k       (pass_k),
    .pass_keep    (pass_keep),
    .stat_frames  (stat_frames),
    .pw_valid     (pw_valid),
    .pw_kind      (pw_kind),
    .pw_sweep     (pw_sweep),
    .pw_first     (pw_first),
    .pw_last      (pw_last),
    .pw_bin       (pw_bin),
    .pw_p_a       (pw_p_a),
    .pw_p2_a      (pw_p2_a),
    .pw_p_b       (pw_p_b),
    .pw_p2_b      (pw_p2_b),
    .rdq_space    (rdq_space),
    .reserve_a    (reserve_a),
    .reserve_b    (reserve_b),
    .cancel_a     (cancel_a),
    .cancel_b     (cancel_b),
    .push_a       (push_a),
    .item_a       (item_a),
    .push_b       (push_b),
    .item_b       (item_b),
    .push_end     (push_end),
    .end_flush    (end_flush),
    .end_frames   (end_frames),
    .sweep_active (sweep_active),
    .flush_found  (flush_found),
    .busy         (accum_busy)
  );

  skt_readout u_readout (
    .clk        (core_clk_gated),
    .rst_n      (rst_n),
    .reserve_a  (reserve_a),
    .reserve_b  (reserve_b),
    .cancel_a   (cancel_a),
    .cancel_b   (cancel_b),
    .space      (rdq_space),
    .push_a     (push_a),
    .item_a     (item_a),
    .push_b     (push_b),
    .item_b     (item_b),
    .push_end   (push_end),
    .end_flush  (end_flush),
    .end_frames (end_frames),
    .rd_valid   (rd_valid),
    .rd_ready   (rd_ready),
    .rd_last    (rd_last),
    .rd_data    (rd_data),
    .busy       (readout_busy)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
