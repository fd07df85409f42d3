// ----------------------------------------------------------------------------
// busy_terms.sv : proof that the overlap buffer's busy terms are covered
// ----------------------------------------------------------------------------
module busy_terms;

  // Free inputs
  // The later units' busy flags, the FIFO and the settings take any value
  // in any cycle, and test_mode any constant.
  (* anyseq *)   reg         core_rst_n;
  (* anyconst *) reg         test_mode;
  (* anyseq *)   reg         cfg_enable;
  (* anyseq *)   reg [9:0]   cfg_int_len;
  (* anyseq *)   reg         cfg_win_req;
  (* anyseq *)   reg [7:0]   cfg_win_addr;
  (* anyseq *)   reg [15:0]  cfg_win_data;
  (* anyseq *)   reg [5:0]   rd_count;
  (* anyseq *)   reg [127:0] rd_word;
  (* anyseq *)   reg         rd_gap;
  (* anyseq *)   reg         fft_busy;
  (* anyseq *)   reg         power_busy;
  (* anyseq *)   reg         accum_busy;
  (* anyseq *)   reg         readout_busy;
  (* anyseq *)   reg         sweep_active;
  (* anyseq *)   reg         flush_found;

  // Core clock
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Core reset and clock gate
  wire rst_n;
  wire gate_en;
  wire gated_clk;

  skt_reset_sync u_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  skt_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_en),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Sequencer, overlap buffer and window
  wire         pass_valid;
  wire [1:0]   pass_kind;
  wire [6:0]   pass_k;
  wire         pass_keep;
  wire         pass_sweep;
  wire [31:0]  smp_new;
  wire         win_wr;
  wire [7:0]   win_wr_addr;
  wire [15:0]  win_wr_data;
  wire         win_busy;
  wire         win_wr_done;
  wire         ov_valid;
  wire [1:0]   ov_kind;
  wire         ov_keep;
  wire         ov_sweep;
  wire [6:0]   ov_k;
  wire [31:0]  ov_old;
  wire [31:0]  ov_new;
  wire         overlap_busy;
  wire         window_busy;

  skt_frame_seq u_seq (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_enable   (cfg_enable),
    .cfg_int_len  (cfg_int_len),
    .cfg_win_req  (cfg_win_req),
    .cfg_win_addr (cfg_win_addr),
    .cfg_win_data (cfg_win_data),
    .stat_win_ack (),
    .rd_count     (rd_count),
    .rd_word      (rd_word),
    .rd_gap       (rd_gap),
    .rd_pop       (),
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
    .stat_parked  (),
    .stat_frames  ()
  );

  skt_overlap u_overlap (
    .clk        (gated_clk),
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
    .clk         (gated_clk),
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
    .win_valid   (),
    .win_kind    (),
    .win_keep    (),
    .win_sweep   (),
    .win_k       (),
    .win_a       (),
    .win_b       (),
    .busy        (window_busy)
  );

  // Start in reset
  // Registers start at any value, so the property holds from the second
  // core edge in reset, when the gated units have seen one too.
  reg [1:0] reset_edges = 2'd0;

  always @(posedge clk) begin
    if (!rst_n && reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  initial assume (!core_rst_n);

  // Busy cover
  // The sequencer reads overlap_busy only beside pass_valid and window_busy
  // (issue_win and pipe_busy), so where this holds its overlap terms decide
  // no window write, flush start or gate_en.
  always @* begin
    if (reset_edges == 2'd2) begin
      assert (!overlap_busy || pass_valid || window_busy);
    end
  end

endmodule
