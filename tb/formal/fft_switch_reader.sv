// ----------------------------------------------------------------------------
// fft_switch_reader.sv : the transform's reader takes bins only with fft_valid
// ----------------------------------------------------------------------------
// Second half of the lane mutant 97 proof (fft_switch.sv is the first). The
// miter there shows that the mutant's bins equal the design's whenever
// fft_valid is high, and that every other output of the transform is equal
// in every cycle. In the lane the transform's outputs go to skt_power alone,
// and the power stream to skt_accum alone. This harness shows that neither
// lets a bin outside fft_valid reach anything that the accumulator reads:
//  - two copies of skt_power take the same settings and tags, and bins that
//    are equal whenever fft_valid is high and free otherwise (what the miter
//    proved of the design and the mutant). Their outputs are equal in every
//    cycle, the powers whenever pw_valid is high;
//  - the accumulator takes the powers into s0_p and s0_p2 and from there
//    into p_delay and p2_delay, which it reads only as p_added and p2_added,
//    under last_tag.frame (skt_accum.sv, "Add, low halves"). The harness
//    shows that p_delay and p2_delay hold the powers of four cycles before
//    and that last_tag.frame is high only when pw_valid was then.
// The inputs are free; the proof starts in reset, and rst_n is free after
// the first cycle. The accumulator's own assertions are taken out, because
// the free inputs break the lane rules that they check.
module fft_switch_reader (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [skt_pkg::SHIFT_W-1:0]    cfg_power_shift,
  input  logic                           fft_valid,
  input  logic [1:0]                     fft_kind,
  input  logic                           fft_keep,
  input  logic                           fft_sweep,
  input  logic                           fft_first,
  input  logic                           fft_last,
  input  logic [6:0]                     fft_bin,
  input  logic [2*skt_pkg::FFT_OUT_W-1:0] fft_a,
  input  logic [2*skt_pkg::FFT_OUT_W-1:0] fft_b,
  input  logic [2*skt_pkg::FFT_OUT_W-1:0] other_a,
  input  logic [2*skt_pkg::FFT_OUT_W-1:0] other_b,
  input  logic                           pass_valid,
  input  logic [6:0]                     pass_k,
  input  logic                           pass_keep,
  input  logic [31:0]                    stat_frames,
  input  logic [skt_pkg::READOUT_SPACE_W-1:0] rdq_space
);

  import skt_pkg::*;

  localparam int READ_DELAY = 4;

  // Judged from the first reset edge on
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) started <= 1'b1;
  end

  // ==========================================================================
  // Power, twice
  // ==========================================================================
  logic [2*FFT_OUT_W-1:0] mut_a;
  logic [2*FFT_OUT_W-1:0] mut_b;

  // The second copy's bins differ from the first's only outside fft_valid,
  // and before the first reset edge
  assign mut_a = (started && fft_valid) ? fft_a : other_a;
  assign mut_b = (started && fft_valid) ? fft_b : other_b;

  logic                o_valid, m_valid;
  logic [1:0]          o_kind, m_kind;
  logic                o_keep, m_keep;
  logic                o_sweep, m_sweep;
  logic                o_first, m_first;
  logic                o_last, m_last;
  logic [6:0]          o_bin, m_bin;
  logic [POWER_W-1:0]  o_p_a, m_p_a;
  logic [SQUARE_W-1:0] o_p2_a, m_p2_a;
  logic [POWER_W-1:0]  o_p_b, m_p_b;
  logic [SQUARE_W-1:0] o_p2_b, m_p2_b;
  logic                o_busy, m_busy;

  skt_power u_power (
    .clk             (clk),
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
    .pw_valid        (o_valid),
    .pw_kind         (o_kind),
    .pw_keep         (o_keep),
    .pw_sweep        (o_sweep),
    .pw_first        (o_first),
    .pw_last         (o_last),
    .pw_bin          (o_bin),
    .pw_p_a          (o_p_a),
    .pw_p2_a         (o_p2_a),
    .pw_p_b          (o_p_b),
    .pw_p2_b         (o_p2_b),
    .busy            (o_busy)
  );

  skt_power u_power_mut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_power_shift (cfg_power_shift),
    .fft_valid       (fft_valid),
    .fft_kind        (fft_kind),
    .fft_keep        (fft_keep),
    .fft_sweep       (fft_sweep),
    .fft_first       (fft_first),
    .fft_last        (fft_last),
    .fft_bin         (fft_bin),
    .fft_a           (mut_a),
    .fft_b           (mut_b),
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
  // Accumulator, on the first copy's powers
  // ==========================================================================
  skt_accum u_accum (
    .clk          (clk),
    .rst_n        (rst_n),
    .pass_valid   (pass_valid),
    .pass_k       (pass_k),
    .pass_keep    (pass_keep),
    .stat_frames  (stat_frames),
    .pw_valid     (o_valid),
    .pw_kind      (o_kind),
    .pw_sweep     (o_sweep),
    .pw_first     (o_first),
    .pw_last      (o_last),
    .pw_bin       (o_bin),
    .pw_p_a       (o_p_a),
    .pw_p2_a      (o_p2_a),
    .pw_p_b       (o_p_b),
    .pw_p2_b      (o_p2_b),
    .rdq_space    (rdq_space),
    .reserve_a    (),
    .reserve_b    (),
    .cancel_a     (),
    .cancel_b     (),
    .push_a       (),
    .item_a       (),
    .push_b       (),
    .item_b       (),
    .push_end     (),
    .end_flush    (),
    .end_frames   (),
    .sweep_active (),
    .flush_found  (),
    .busy         ()
  );

  // ==========================================================================
  // Power-up
  // ==========================================================================
  // The proof starts in reset. The tag delays have no reset; they start
  // alike in both copies, as in the miter.
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (!rst_n);
      for (int i = 0; i < 8; i++) begin
        assume (u_power.tag_delay[i] == u_power_mut.tag_delay[i]);
      end
    end
  end

  // ==========================================================================
  // Power outputs
  // ==========================================================================
  // The tags hold from power-up, as they started alike
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      assert (u_power.tag_delay[i] == u_power_mut.tag_delay[i]);
    end
  end

  always_comb begin
    if (started) begin
      assert (o_valid == m_valid);
      assert (o_kind  == m_kind);
      assert (o_keep  == m_keep);
      assert (o_sweep == m_sweep);
      assert (o_first == m_first);
      assert (o_last  == m_last);
      assert (o_bin   == m_bin);
      assert (o_busy  == m_busy);
      for (int i = 0; i < 8; i++) begin
        assert (u_power.valid_delay[i] == u_power_mut.valid_delay[i]);
      end
      if (o_valid) begin
        powers_a_equal  : assert (o_p_a  == m_p_a);
        squares_a_equal : assert (o_p2_a == m_p2_a);
        powers_b_equal  : assert (o_p_b  == m_p_b);
        squares_b_equal : assert (o_p2_b == m_p2_b);
      end
    end
  end

  // Proof aids: a pipeline stage holds the same words in both copies when
  // the valid flag beside it is high. Stage k holds the words of the bins of
  // k cycles before, beside valid_delay[k-1].
  for (genvar b = 0; b < 2; b++) begin : g_same
    for (genvar c = 0; c < 2; c++) begin : g_component
      always_comb begin
        if (started && u_power.valid_delay[0]) begin
          assert (u_power.g_bin[b].g_component[c].u_square.squares
                  == u_power_mut.g_bin[b].g_component[c].u_square.squares);
          assert (u_power.g_bin[b].g_component[c].u_square.cross_01
                  == u_power_mut.g_bin[b].g_component[c].u_square.cross_01);
          assert (u_power.g_bin[b].g_component[c].u_square.cross_02
                  == u_power_mut.g_bin[b].g_component[c].u_square.cross_02);
          assert (u_power.g_bin[b].g_component[c].u_square.cross_12
                  == u_power_mut.g_bin[b].g_component[c].u_square.cross_12);
          for (int i = 0; i < 3; i++) begin
            assert (u_power.g_bin[b].g_component[c].u_square.cross_top[i]
                    == u_power_mut.g_bin[b].g_component[c].u_square.cross_top[i]);
          end
        end
        if (started && u_power.valid_delay[1]) begin
          assert (u_power.g_bin[b].g_component[c].u_square.partial
                  == u_power_mut.g_bin[b].g_component[c].u_square.partial);
          assert (u_power.g_bin[b].g_component[c].u_square.high_cross
                  == u_power_mut.g_bin[b].g_component[c].u_square.high_cross);
        end
        if (started && u_power.valid_delay[2]) begin
          assert (u_power.g_bin[b].g_component[c].u_square.square
                  == u_power_mut.g_bin[b].g_component[c].u_square.square);
        end
      end
    end

    always_comb begin
      if (started && u_power.valid_delay[3]) begin
        assert (u_power.g_bin[b].full == u_power_mut.g_bin[b].full);
      end
      if (started && u_power.valid_delay[4]) begin
        assert (u_power.g_bin[b].limited == u_power_mut.g_bin[b].limited);
      end
      if (started && u_power.valid_delay[5]) begin
        assert (u_power.g_bin[b].power_delay[0] == u_power_mut.g_bin[b].power_delay[0]);
        assert (u_power.g_bin[b].u_power_square.squares == u_power_mut.g_bin[b].u_power_square.squares);
        assert (u_power.g_bin[b].u_power_square.cross_01 == u_power_mut.g_bin[b].u_power_square.cross_01);
        assert (u_power.g_bin[b].u_power_square.cross_02 == u_power_mut.g_bin[b].u_power_square.cross_02);
        assert (u_power.g_bin[b].u_power_square.cross_12 == u_power_mut.g_bin[b].u_power_square.cross_12);
        for (int i = 0; i < 3; i++) begin
          assert (u_power.g_bin[b].u_power_square.cross_top[i] == u_power_mut.g_bin[b].u_power_square.cross_top[i]);
        end
      end
      if (started && u_power.valid_delay[6]) begin
        assert (u_power.g_bin[b].power_delay[1] == u_power_mut.g_bin[b].power_delay[1]);
        assert (u_power.g_bin[b].u_power_square.partial == u_power_mut.g_bin[b].u_power_square.partial);
        assert (u_power.g_bin[b].u_power_square.high_cross == u_power_mut.g_bin[b].u_power_square.high_cross);
      end
    end
  end

  // ==========================================================================
  // The accumulator's reads of the powers
  // ==========================================================================
  // The power stream of READ_DELAY cycles before, as the harness saw it
  logic [READ_DELAY-1:0] seen_valid = '0;
  logic [POWER_W-1:0]    seen_p  [READ_DELAY][2];
  logic [SQUARE_W-1:0]   seen_p2 [READ_DELAY][2];

  always_ff @(posedge clk) begin
    seen_valid    <= {seen_valid[READ_DELAY-2:0], o_valid & rst_n};
    seen_p[0][0]  <= o_p_a;
    seen_p[0][1]  <= o_p_b;
    seen_p2[0][0] <= o_p2_a;
    seen_p2[0][1] <= o_p2_b;
    for (int j = 1; j < READ_DELAY; j++) begin
      seen_p[j]  <= seen_p[j-1];
      seen_p2[j] <= seen_p2[j-1];
    end
  end

  // Count of edges since the first reset edge, up to READ_DELAY
  logic [2:0] settled = '0;

  always_ff @(posedge clk) begin
    if (started && settled != 3'(READ_DELAY)) settled <= settled + 3'd1;
  end

  always_comb begin
    if (settled == 3'(READ_DELAY)) begin
      for (int i = 0; i < 2; i++) begin
        assert (u_accum.p_delay[2][i]  == seen_p[READ_DELAY-1][i]);
        assert (u_accum.p2_delay[2][i] == seen_p2[READ_DELAY-1][i]);
      end
    end
    if (started && u_accum.last_tag.frame) begin
      read_only_valid : assert (seen_valid[READ_DELAY-1]);
    end

    // Proof aids: the stages before
    for (int i = 0; i < 2; i++) begin
      if (settled >= 3'd1) begin
        assert (u_accum.s0_p[i]  == seen_p[0][i]);
        assert (u_accum.s0_p2[i] == seen_p2[0][i]);
      end
      for (int j = 0; j < 2; j++) begin
        if (settled >= 3'(j + 2)) begin
          assert (u_accum.p_delay[j][i]  == seen_p[j+1][i]);
          assert (u_accum.p2_delay[j][i] == seen_p2[j+1][i]);
        end
      end
    end
    if (started && u_accum.s0_valid) begin
      assert (seen_valid[0]);
    end
    for (int j = 0; j < 2; j++) begin
      if (started && u_accum.tag[j].frame) begin
        assert (seen_valid[j+1]);
      end
    end
  end

endmodule
