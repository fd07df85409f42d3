// ----------------------------------------------------------------------------
// power_reset.sv : proof that lane 3's power delay line needs no reset term
// ----------------------------------------------------------------------------
// Survivor 109 of the top's mutation run removes the core reset term of
// skt_power's valid_delay shift register, so that the register keeps
// shifting fft_valid while the lane is in reset. This harness runs the
// design's skt_power and the mutated copy (skt_power_mutant, made by sed
// from the same file) side by side on the same inputs, with the lane's own
// reset and clock path in front of them: the top's clock root (root select,
// free and gated lane branches), the lane's core reset synchronizer, the
// sequencer that drives gate_en, and the transform that drives fft_valid and
// fft_first. It proves:
// - released_equal: whenever the lane's synchronized core reset is released,
//   every register and output of the two copies is equal, so that from then
//   on they cannot differ;
// - what the mutant changes in reset (pw_valid and busy, for up to eight
//   gated edges) leaves no trace in their readers: a copy of the sequencer
//   on each copy's busy holds the same registers after the release
//   (sequencer_equal), and the first item after a release carries pw_first
//   (first_after_release), which reloads the accumulator's two unreset
//   registers that pw_valid loads (s0_kept, frames_q) before they are read.
//
// What is assumed, and only this:
// - Functional mode: test_mode is 0. The interface specification
//   ("Kampen-SKT interface specification", doc/interface.rst, section 4
//   Resets) gives the minimum length of core_rst_n only in core_clk cycles,
//   and in test mode core_clk clocks nothing (section 1, test_mode: scan_clk
//   selected), so it gives no rule there and none is assumed. Without one
//   the proof fails: scan_clk may give fewer than nine edges in a reset.
// - core_clk runs throughout, in reset too: section 4 gives each reset's
//   minimum length with the clocks that must run during it, core_clk for
//   core_rst_n. Here it toggles at every step of the solver's time, which
//   stands for any period: the logic proved has no timing of its own.
// - The reset rule of section 4: core_rst_n, once low, stays low until
//   MIN_RESET_EDGES rising edges of core_clk have met it low (16 core_clk
//   cycles in the table). Its fall and rise may come at any point of a
//   cycle, synchronous or not, which is more than the rule allows. The
//   proof also passes with the rule at 8 edges and fails at 7, where the
//   mutant's last stage can still hold a 1 at the release.
// - The proof starts in reset, as the chip's power-up reset does (core_rst_n
//   low at time 0), from any register and latch values in both copies and
//   in the logic around them.
//
// Nothing is assumed about gate_en, the clock gate's latch, fft_valid or
// fft_first: they come from the RTL. Every other input (the sequencer's
// settings, FIFO and busy flags, the transform's window input, the other bin
// tags and the bin values, the power shift, scan_clk, the other lanes' gate
// enables) is free in every step, the same for both copies.
module power_reset #(
  parameter int MIN_RESET_EDGES = 16
) (
  // Free inputs: any value in every step, the same for both copies. They
  // are ports because slang reads an undriven variable as a constant x,
  // which the solver would take as a new free value at each use.
  input  logic           core_rst_n,
  input  logic           scan_clk,
  input  logic [7:0]     other_gate_en,
  input  logic           decision_gate_en,

  // Sequencer: settings, FIFO and the later units' busy flags
  input  logic           cfg_enable,
  input  logic [9:0]     cfg_int_len,
  input  logic           cfg_win_req,
  input  logic [7:0]     cfg_win_addr,
  input  logic [15:0]    cfg_win_data,
  input  logic [5:0]     rd_count,
  input  logic [127:0]   rd_word,
  input  logic           rd_gap,
  input  logic           overlap_busy,
  input  logic           window_busy,
  input  logic           power_busy,
  input  logic           accum_busy,
  input  logic           readout_busy,
  input  logic           sweep_active,
  input  logic           flush_found,

  // Transform input
  input  logic           win_valid,
  input  logic [1:0]     win_kind,
  input  logic           win_keep,
  input  logic           win_sweep,
  input  logic [6:0]     win_k,
  input  logic [31:0]    win_a,
  input  logic [31:0]    win_b,

  // Bin tags and values into the power unit. fft_valid and fft_first are
  // taken from the transform; the others are free, which covers whatever
  // it sends.
  input  logic [1:0]     fft_kind,
  input  logic           fft_keep,
  input  logic           fft_sweep,
  input  logic           fft_last,
  input  logic [6:0]     fft_bin,
  input  logic [49:0]    fft_a,
  input  logic [49:0]    fft_b,
  input  logic [4:0]     cfg_power_shift
);

  // Functional mode (see above)
  wire test_mode = 1'b0;

  // ==========================================================================
  // Core clock and the reset rule
  // ==========================================================================
  // core_clk toggles at every solver step; the counters are kept there too
  // (power_reset_time.sv).
  wire       core_clk;
  wire       first_step;
  wire       core_rst_q;
  wire [4:0] low_edges;
  wire [3:0] reset_edges;
  wire       clk_gated;
  wire       rst_n;

  power_reset_time u_time (
    .core_rst_n  (core_rst_n),
    .clk_gated   (clk_gated),
    .rst_n       (rst_n),
    .core_clk    (core_clk),
    .first_step  (first_step),
    .core_rst_q  (core_rst_q),
    .low_edges   (low_edges),
    .reset_edges (reset_edges)
  );

  // Power-up reset: low from the first step. Release only after the
  // rule's count of core_clk edges in reset.
  always @* begin
    if (first_step) begin
      power_up : assume (!core_rst_n);
    end
    if (!core_rst_q && core_rst_n) begin
      reset_rule : assume (low_edges >= 5'(MIN_RESET_EDGES));
    end
  end

  // ==========================================================================
  // Clocks and reset of lane 3, as the top and the lane build them
  // ==========================================================================
  wire       root_clk;
  wire [7:0] lane_clk_free;
  wire [7:0] lane_clk_gated;
  wire       gate_en;
  wire       fft_busy;

  skt_clock_root u_clock_root (
    .core_clk         (core_clk),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n),
    .lane_gate_en     ({other_gate_en[7:4], gate_en, other_gate_en[2:0]}),
    .decision_gate_en (decision_gate_en),
    .root_clk         (root_clk),
    .axi_clk          (),
    .axi_clk_out      (),
    .lane_clk_free    (lane_clk_free),
    .lane_clk_gated   (lane_clk_gated),
    .decision_clk     ()
  );

  wire clk_free = lane_clk_free[3];

  assign clk_gated = lane_clk_gated[3];

  skt_reset_sync u_core_reset (
    .clk       (clk_free),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  skt_frame_seq u_seq (
    .clk          (clk_free),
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
    .pass_valid   (),
    .pass_kind    (),
    .pass_k       (),
    .pass_keep    (),
    .pass_sweep   (),
    .smp_new      (),
    .win_wr       (),
    .win_wr_addr  (),
    .win_wr_data  (),
    .win_busy     (1'b0),
    .win_wr_done  (1'b0),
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

  // ==========================================================================
  // Transform: fft_valid and fft_first
  // ==========================================================================
  wire fft_valid;
  wire fft_first;

  skt_fft u_fft (
    .clk       (clk_gated),
    .rst_n     (rst_n),
    .win_valid (win_valid),
    .win_kind  (win_kind),
    .win_keep  (win_keep),
    .win_sweep (win_sweep),
    .win_k     (win_k),
    .win_a     (win_a),
    .win_b     (win_b),
    .fft_valid (fft_valid),
    .fft_kind  (),
    .fft_keep  (),
    .fft_sweep (),
    .fft_first (fft_first),
    .fft_last  (),
    .fft_bin   (),
    .fft_a     (),
    .fft_b     (),
    .busy      (fft_busy)
  );

  // ==========================================================================
  // The power unit and its mutant
  // ==========================================================================
  wire        d_valid, m_valid;
  wire [1:0]  d_kind, m_kind;
  wire        d_keep, m_keep;
  wire        d_sweep, m_sweep;
  wire        d_first, m_first;
  wire        d_last, m_last;
  wire [6:0]  d_bin, m_bin;
  wire [23:0] d_p_a, m_p_a;
  wire [47:0] d_p2_a, m_p2_a;
  wire [23:0] d_p_b, m_p_b;
  wire [47:0] d_p2_b, m_p2_b;
  wire        d_busy, m_busy;

  skt_power u_design (
    .clk             (clk_gated),
    .rst_n           (rst_n),
    .cfg_power_shift (cfg_power_shift),
    .fft_valid       (fft_valid),
    .fft_kind        (fft_kind),
    .fft_keep        (fft_keep),
    .fft_sweep       (fft_sweep),
    .fft_first       (fft_first),
    .fft_last        (fft_last),
    .fft_bin         (fft_bin),
    .fft_a           (fft_a),
    .fft_b           (fft_b),
    .pw_valid        (d_valid),
    .pw_kind         (d_kind),
    .pw_keep         (d_keep),
    .pw_sweep        (d_sweep),
    .pw_first        (d_first),
    .pw_last         (d_last),
    .pw_bin          (d_bin),
    .pw_p_a          (d_p_a),
    .pw_p2_a         (d_p2_a),
    .pw_p_b          (d_p_b),
    .pw_p2_b         (d_p2_b),
    .busy            (d_busy)
  );

  skt_power_mutant u_mutant (
    .clk             (clk_gated),
    .rst_n           (rst_n),
    .cfg_power_shift (cfg_power_shift),
    .fft_valid       (fft_valid),
    .fft_kind        (fft_kind),
    .fft_keep        (fft_keep),
    .fft_sweep       (fft_sweep),
    .fft_first       (fft_first),
    .fft_last        (fft_last),
    .fft_bin         (fft_bin),
    .fft_a           (fft_a),
    .fft_b           (fft_b),
    .pw_valid        (m_valid),
    .pw_kind         (m_kind),
    .pw_keep         (m_keep),
    .pw_sweep        (m_sweep),
    .pw_first        (m_first),
    .pw_last         (m_last),
    .pw_bin          (m_bin),
    .pw_p_a          (m_p_a),
    .pw_p2_a         (m_p2_a),
    .pw_p_b          (m_p_b),
    .pw_p2_b         (m_p2_b),
    .busy            (m_busy)
  );

  // ==========================================================================
  // Equality of the two copies
  // ==========================================================================
  wire outputs_equal = {d_valid, d_kind, d_keep, d_sweep, d_first, d_last, d_bin,
                        d_p_a, d_p2_a, d_p_b, d_p2_b, d_busy}
                    == {m_valid, m_kind, m_keep, m_sweep, m_first, m_last, m_bin,
                        m_p_a, m_p2_a, m_p_b, m_p2_b, m_busy};

  // Every register of the unit: the two delay lines, and per bin the power
  // pipeline and the three squarers' stages
`define POWER_SQUARE_EQUAL(path) \
    (u_design.path.squares    == u_mutant.path.squares)    && \
    (u_design.path.cross_01   == u_mutant.path.cross_01)   && \
    (u_design.path.cross_02   == u_mutant.path.cross_02)   && \
    (u_design.path.cross_12   == u_mutant.path.cross_12)   && \
    (u_design.path.cross_top[0] == u_mutant.path.cross_top[0]) && \
    (u_design.path.cross_top[1] == u_mutant.path.cross_top[1]) && \
    (u_design.path.cross_top[2] == u_mutant.path.cross_top[2]) && \
    (u_design.path.partial    == u_mutant.path.partial)    && \
    (u_design.path.high_cross == u_mutant.path.high_cross) && \
    (u_design.path.square     == u_mutant.path.square)

`define POWER_BIN_EQUAL(b) \
    (u_design.g_bin[b].full    == u_mutant.g_bin[b].full)    && \
    (u_design.g_bin[b].limited == u_mutant.g_bin[b].limited) && \
    (u_design.g_bin[b].power_delay[0] == u_mutant.g_bin[b].power_delay[0]) && \
    (u_design.g_bin[b].power_delay[1] == u_mutant.g_bin[b].power_delay[1]) && \
    (u_design.g_bin[b].power_delay[2] == u_mutant.g_bin[b].power_delay[2]) && \
    `POWER_SQUARE_EQUAL(g_bin[b].g_component[0].u_square) && \
    `POWER_SQUARE_EQUAL(g_bin[b].g_component[1].u_square) && \
    `POWER_SQUARE_EQUAL(g_bin[b].u_power_square)

  logic delay_equal;
  logic valid_zero;

  always @* begin
    delay_equal = 1'b1;
    valid_zero  = 1'b1;
    for (int i = 0; i < 8; i++) begin
      delay_equal = delay_equal && (u_design.valid_delay[i] == u_mutant.valid_delay[i])
                                && (u_design.tag_delay[i] == u_mutant.tag_delay[i]);
      valid_zero  = valid_zero && !u_design.valid_delay[i];
    end
  end

  wire state_equal = delay_equal && `POWER_BIN_EQUAL(0) && `POWER_BIN_EQUAL(1);

  // ==========================================================================
  // Properties
  // ==========================================================================
  // The claim: with the lane's core reset released, the two copies hold the
  // same values in every register and drive the same outputs.
  always @* begin
    if (rst_n) begin
      released_equal : assert (state_equal && outputs_equal);
    end
  end

  // What the mutant changes in reset reaches the rest of the lane only
  // through pw_valid and busy. Of their readers, only the accumulator's
  // s0_kept and frames_q are loaded without a reset term, at pw_valid with
  // pw_first, and they are read only beside an item taken after that load.
  // So the first item after a release must carry pw_first: it reloads both
  // before they are read, whatever the mutant loaded into them in reset.
  logic valid_seen;

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      valid_seen <= 1'b0;
    end else if (d_valid) begin
      valid_seen <= 1'b1;
    end
  end

  always @* begin
    if (rst_n && !valid_seen && d_valid) begin
      first_after_release : assert (d_first);
    end
  end

  // Its steps: the transform raises fft_valid only with fft_first, and
  // until the first item leaves, the oldest valid stage of the design's
  // delay line holds it, with its tag's first bit (tag bit 8).
  logic found_valid;
  logic oldest_first;

  always @* begin
    found_valid  = 1'b0;
    oldest_first = 1'b1;
    for (int i = 7; i >= 0; i--) begin
      if (!found_valid && u_design.valid_delay[i]) begin
        found_valid  = 1'b1;
        oldest_first = u_design.tag_delay[i][8];
      end
    end
  end

  always @* begin
    if (rst_n && fft_valid && !fft_first) begin
      fft_valid_continues : assert (u_design.valid_delay[0]);
    end
    if (rst_n && !valid_seen) begin
      oldest_is_first     : assert (oldest_first);
    end
  end

  // The other reader is the sequencer, through power_busy. A copy of it
  // beside each power unit, on the same inputs otherwise, must hold the
  // same registers once the reset is released. (The sequencer that gates
  // the clock above takes a free power_busy, which covers both.)
  wire d_seq_pop, m_seq_pop;

  skt_frame_seq u_seq_design (
    .clk          (clk_free),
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
    .rd_pop       (d_seq_pop),
    .pass_valid   (),
    .pass_kind    (),
    .pass_k       (),
    .pass_keep    (),
    .pass_sweep   (),
    .smp_new      (),
    .win_wr       (),
    .win_wr_addr  (),
    .win_wr_data  (),
    .win_busy     (1'b0),
    .win_wr_done  (1'b0),
    .overlap_busy (overlap_busy),
    .window_busy  (window_busy),
    .fft_busy     (fft_busy),
    .power_busy   (d_busy),
    .accum_busy   (accum_busy),
    .readout_busy (readout_busy),
    .sweep_active (sweep_active),
    .flush_found  (flush_found),
    .gate_en      (),
    .stat_parked  (),
    .stat_frames  ()
  );

  skt_frame_seq u_seq_mutant (
    .clk          (clk_free),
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
    .rd_pop       (m_seq_pop),
    .pass_valid   (),
    .pass_kind    (),
    .pass_k       (),
    .pass_keep    (),
    .pass_sweep   (),
    .smp_new      (),
    .win_wr       (),
    .win_wr_addr  (),
    .win_wr_data  (),
    .win_busy     (1'b0),
    .win_wr_done  (1'b0),
    .overlap_busy (overlap_busy),
    .window_busy  (window_busy),
    .fft_busy     (fft_busy),
    .power_busy   (m_busy),
    .accum_busy   (accum_busy),
    .readout_busy (readout_busy),
    .sweep_active (sweep_active),
    .flush_found  (flush_found),
    .gate_en      (),
    .stat_parked  (),
    .stat_frames  ()
  );

`define SEQ_EQUAL(name) (u_seq_design.name == u_seq_mutant.name)

  wire seq_equal = `SEQ_EQUAL(pass_valid) && `SEQ_EQUAL(pass_kind) && `SEQ_EQUAL(pass_k)
                && `SEQ_EQUAL(pass_keep) && `SEQ_EQUAL(pass_sweep) && `SEQ_EQUAL(abandoned)
                && `SEQ_EQUAL(starved) && `SEQ_EQUAL(smp_new) && `SEQ_EQUAL(word_rest)
                && `SEQ_EQUAL(init_pending) && `SEQ_EQUAL(primed) && `SEQ_EQUAL(enable_seen)
                && `SEQ_EQUAL(disable_again) && `SEQ_EQUAL(flushing) && `SEQ_EQUAL(flush_first)
                && `SEQ_EQUAL(sweep_count)
                && `SEQ_EQUAL(stat_frames) && `SEQ_EQUAL(win_wr) && `SEQ_EQUAL(win_issued)
                && `SEQ_EQUAL(stat_win_ack) && `SEQ_EQUAL(gate_en)
                && (d_seq_pop == m_seq_pop);

  always @* begin
    if (rst_n) begin
      sequencer_equal : assert (seq_equal);
    end
    if (!rst_n && reset_edges >= 4'd2) begin
      sequencer_reset : assert (seq_equal);
    end
  end

  // The counters saturate at 15 gated edges
  wire [4:0] low_capped  = (low_edges > 5'd15) ? 5'd15 : low_edges;
  wire [4:0] rule_capped = (MIN_RESET_EDGES > 15) ? 5'd15 : 5'(MIN_RESET_EDGES);

  // Steps of the argument, each proved too. The transform clears fft_valid
  // at its first reset edge; the design's delay line is then zero, and the
  // mutant's is flushed by zeros after eight more edges, as are the tag and
  // power pipelines of both copies, which share their inputs. The gate is
  // open through the reset, so the gated clock loses at most the first two
  // edges of core_clk after core_rst_n falls, and the release adds two.
  always @* begin
    if (!rst_n && reset_edges >= 4'd1) begin
      fft_valid_cleared   : assert (!fft_valid);
      design_cleared      : assert (valid_zero);
    end
    if (!rst_n && reset_edges >= 4'd9) begin
      flushed_equal       : assert (state_equal);
    end
    if (!core_rst_n && low_edges >= 5'd2) begin
      gate_open           : assert (gate_en);
      edges_follow        : assert (5'(reset_edges) + 5'd2 >= low_capped);
    end
    if (core_rst_n && !rst_n) begin
      release_after_flush : assert (5'(reset_edges) + 5'd2 >= rule_capped);
    end
  end

endmodule
