// ----------------------------------------------------------------------------
// fft_tag.sv : proof that lane mutant 111 changes nothing the lane reads
// ----------------------------------------------------------------------------
// Mutant 111 reloads the transform's fft_sweep from tag_slot[tag_read] in
// every cycle instead of at start_delay[LATENCY] alone. The harness holds the
// design's transform (u_fft_d) and the mutant's (u_fft_m, written by
// tests/cases/fft_sweep_every_cycle.sed), each followed by its own power
// stage and accumulator, on one clock, one reset and the same inputs.
//
// fft_sweep has one reader in the lane: the power stage delays it, beside
// fft_first, through tag_delay to pw_sweep; the accumulator registers that
// into s0_sweep, beside pw_first into s0_first, and reads s0_sweep only in
// s0_clear = s0_frame & s0_first & s0_sweep. Nothing else in the lane reads
// fft_sweep, pw_sweep or s0_sweep (fft_tag_readers.ys checks this on the
// lane, and that the power stage's tags reach none of its powers). So the
// two lanes are the same machine wherever s0_clear is the same in both, and
// the proof shows that it is in every cycle: the sweep flag may differ only
// where the first flag beside it is low, at the transform's output, along
// the power stage's delay line and in the accumulator's input stage.
//
// Abstraction. The transform's data path (input registers, eight stages,
// twiddles) is the same RTL in both copies, fed by the same win_a, win_b and
// framing, and it never reads fft_sweep, the mutant's only change (inside
// the transform fft_sweep is written and never read). From a common start
// both copies' fft_a and fft_b are therefore equal in every cycle, so the
// harness leaves the transforms' fft_a and fft_b open (the solver drops the
// data path) and gives both power stages one free value instead, which
// covers every value the data path can give. Were the tag or framing logic
// to read the data path, it would stay in the proof, free where it is cut,
// and could only make the proof fail. The accumulators' register files hold
// sums, which reach neither s0_clear nor its inputs; their wrappers and the
// stage 2 commutator's are left open below.
//
// Environment. Every input is free in every cycle, the reset included, and
// so are win_valid and win_k, so passes may start in any cycle, closer than
// the sequencer ever starts them. The two lanes start from one common state,
// any state at all (reachable or not): the mutant is the design's circuit
// with one load condition changed, run from the same start as the design,
// and a difference that shows only from different start values of the
// unchanged registers is no effect of the mutant. The registers named in
// the first-cycle assumptions below (every tag, framing and flag register
// that the assertions read, fft_sweep included) start equal; all others
// start free in each copy, which only weakens the assumption.
module fft_tag
  import skt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Windowed pairs, to both transforms
  input  logic                   win_valid,
  input  logic [1:0]             win_kind,
  input  logic                   win_keep,
  input  logic                   win_sweep,
  input  logic [6:0]             win_k,
  input  logic [31:0]            win_a,
  input  logic [31:0]            win_b,

  // The transforms' data path, cut: one value for both power stages
  input  logic [2*FFT_OUT_W-1:0] cut_a,
  input  logic [2*FFT_OUT_W-1:0] cut_b,

  // Power setting, pass ends and queue room, to both lanes
  input  logic [SHIFT_W-1:0]     cfg_power_shift,
  input  logic                   pass_valid,
  input  logic [6:0]             pass_k,
  input  logic                   pass_keep,
  input  logic [31:0]            stat_frames,
  input  logic [READOUT_SPACE_W-1:0] rdq_space
);

  // ==========================================================================
  // Two lanes' transform, power stage and accumulator
  // ==========================================================================
  // Suffix _d: the design; suffix _m: the mutant
  logic                   fft_valid_d, fft_valid_m;
  logic [1:0]             fft_kind_d,  fft_kind_m;
  logic                   fft_keep_d,  fft_keep_m;
  logic                   fft_sweep_d, fft_sweep_m;
  logic                   fft_first_d, fft_first_m;
  logic                   fft_last_d,  fft_last_m;
  logic [6:0]             fft_bin_d,   fft_bin_m;
  logic                   fft_busy_d,  fft_busy_m;

  logic                   pw_valid_d,  pw_valid_m;
  logic [1:0]             pw_kind_d,   pw_kind_m;
  logic                   pw_keep_d,   pw_keep_m;
  logic                   pw_sweep_d,  pw_sweep_m;
  logic                   pw_first_d,  pw_first_m;
  logic                   pw_last_d,   pw_last_m;
  logic [6:0]             pw_bin_d,    pw_bin_m;
  logic [POWER_W-1:0]     pw_p_a_d,    pw_p_a_m;
  logic [SQUARE_W-1:0]    pw_p2_a_d,   pw_p2_a_m;
  logic [POWER_W-1:0]     pw_p_b_d,    pw_p_b_m;
  logic [SQUARE_W-1:0]    pw_p2_b_d,   pw_p2_b_m;
  logic                   pw_busy_d,   pw_busy_m;

  skt_fft u_fft_d (
    .clk       (clk),
    .rst_n     (rst_n),
    .win_valid (win_valid),
    .win_kind  (win_kind),
    .win_keep  (win_keep),
    .win_sweep (win_sweep),
    .win_k     (win_k),
    .win_a     (win_a),
    .win_b     (win_b),
    .fft_valid (fft_valid_d),
    .fft_kind  (fft_kind_d),
    .fft_keep  (fft_keep_d),
    .fft_sweep (fft_sweep_d),
    .fft_first (fft_first_d),
    .fft_last  (fft_last_d),
    .fft_bin   (fft_bin_d),
    .fft_a     (),
    .fft_b     (),
    .busy      (fft_busy_d)
  );

  skt_fft_mutant u_fft_m (
    .clk       (clk),
    .rst_n     (rst_n),
    .win_valid (win_valid),
    .win_kind  (win_kind),
    .win_keep  (win_keep),
    .win_sweep (win_sweep),
    .win_k     (win_k),
    .win_a     (win_a),
    .win_b     (win_b),
    .fft_valid (fft_valid_m),
    .fft_kind  (fft_kind_m),
    .fft_keep  (fft_keep_m),
    .fft_sweep (fft_sweep_m),
    .fft_first (fft_first_m),
    .fft_last  (fft_last_m),
    .fft_bin   (fft_bin_m),
    .fft_a     (),
    .fft_b     (),
    .busy      (fft_busy_m)
  );

  skt_power u_power_d (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_power_shift (cfg_power_shift),
    .fft_valid       (fft_valid_d),
    .fft_kind        (fft_kind_d),
    .fft_keep        (fft_keep_d),
    .fft_sweep       (fft_sweep_d),
    .fft_first       (fft_first_d),
    .fft_last        (fft_last_d),
    .fft_bin         (fft_bin_d),
    .fft_a           (cut_a),
    .fft_b           (cut_b),
    .pw_valid        (pw_valid_d),
    .pw_kind         (pw_kind_d),
    .pw_keep         (pw_keep_d),
    .pw_sweep        (pw_sweep_d),
    .pw_first        (pw_first_d),
    .pw_last         (pw_last_d),
    .pw_bin          (pw_bin_d),
    .pw_p_a          (pw_p_a_d),
    .pw_p2_a         (pw_p2_a_d),
    .pw_p_b          (pw_p_b_d),
    .pw_p2_b         (pw_p2_b_d),
    .busy            (pw_busy_d)
  );

  skt_power u_power_m (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_power_shift (cfg_power_shift),
    .fft_valid       (fft_valid_m),
    .fft_kind        (fft_kind_m),
    .fft_keep        (fft_keep_m),
    .fft_sweep       (fft_sweep_m),
    .fft_first       (fft_first_m),
    .fft_last        (fft_last_m),
    .fft_bin         (fft_bin_m),
    .fft_a           (cut_a),
    .fft_b           (cut_b),
    .pw_valid        (pw_valid_m),
    .pw_kind         (pw_kind_m),
    .pw_keep         (pw_keep_m),
    .pw_sweep        (pw_sweep_m),
    .pw_first        (pw_first_m),
    .pw_last         (pw_last_m),
    .pw_bin          (pw_bin_m),
    .pw_p_a          (pw_p_a_m),
    .pw_p2_a         (pw_p2_a_m),
    .pw_p_b          (pw_p_b_m),
    .pw_p2_b         (pw_p2_b_m),
    .busy            (pw_busy_m)
  );

  // The accumulators' outputs are left open: the proof reads s0_clear,
  // the only use of the sweep flag, and the registers it comes from.
  skt_accum u_accum_d (
    .clk          (clk),
    .rst_n        (rst_n),
    .pass_valid   (pass_valid),
    .pass_k       (pass_k),
    .pass_keep    (pass_keep),
    .stat_frames  (stat_frames),
    .pw_valid     (pw_valid_d),
    .pw_kind      (pw_kind_d),
    .pw_sweep     (pw_sweep_d),
    .pw_first     (pw_first_d),
    .pw_last      (pw_last_d),
    .pw_bin       (pw_bin_d),
    .pw_p_a       (pw_p_a_d),
    .pw_p2_a      (pw_p2_a_d),
    .pw_p_b       (pw_p_b_d),
    .pw_p2_b      (pw_p2_b_d),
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

  skt_accum u_accum_m (
    .clk          (clk),
    .rst_n        (rst_n),
    .pass_valid   (pass_valid),
    .pass_k       (pass_k),
    .pass_keep    (pass_keep),
    .stat_frames  (stat_frames),
    .pw_valid     (pw_valid_m),
    .pw_kind      (pw_kind_m),
    .pw_sweep     (pw_sweep_m),
    .pw_first     (pw_first_m),
    .pw_last      (pw_last_m),
    .pw_bin       (pw_bin_m),
    .pw_p_a       (pw_p_a_m),
    .pw_p2_a      (pw_p2_a_m),
    .pw_p_b       (pw_p_b_m),
    .pw_p2_b      (pw_p2_b_m),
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
  // One common start
  // ==========================================================================
  // The power stage's tag delay line: its length, and the flags' places in
  // its tag {kind, keep, sweep, first, last, bin}
  localparam int PW_LATENCY  = 8;
  localparam int SWEEP_BIT   = 9;
  localparam int FIRST_BIT   = 8;

  logic init_step = 1'b1;

  always_ff @(posedge clk) begin
    init_step <= 1'b0;
  end

  always_comb begin
    if (init_step) begin
      // Transform: pass tags, their pointers, the start delay and the framing
      assume (u_fft_m.tag_slot[0]  == u_fft_d.tag_slot[0]);
      assume (u_fft_m.tag_slot[1]  == u_fft_d.tag_slot[1]);
      assume (u_fft_m.tag_write    == u_fft_d.tag_write);
      assume (u_fft_m.tag_read     == u_fft_d.tag_read);
      assume (u_fft_m.start_delay  == u_fft_d.start_delay);
      assume (u_fft_m.fft_valid    == u_fft_d.fft_valid);
      assume (u_fft_m.fft_first    == u_fft_d.fft_first);
      assume (u_fft_m.fft_last     == u_fft_d.fft_last);
      assume (u_fft_m.out_position == u_fft_d.out_position);
      assume (u_fft_m.fft_kind     == u_fft_d.fft_kind);
      assume (u_fft_m.fft_keep     == u_fft_d.fft_keep);
      assume (u_fft_m.fft_sweep    == u_fft_d.fft_sweep);
      // Power stage: its valid and tag delay lines
      for (int i = 0; i < PW_LATENCY; i++) begin
        assume (u_power_m.valid_delay[i] == u_power_d.valid_delay[i]);
        assume (u_power_m.tag_delay[i]   == u_power_d.tag_delay[i]);
      end
      // Accumulator: its input stage and the kept flag it takes
      assume (u_accum_m.kept_q   == u_accum_d.kept_q);
      assume (u_accum_m.s0_valid == u_accum_d.s0_valid);
      assume (u_accum_m.s0_kind  == u_accum_d.s0_kind);
      assume (u_accum_m.s0_sweep == u_accum_d.s0_sweep);
      assume (u_accum_m.s0_first == u_accum_d.s0_first);
      assume (u_accum_m.s0_kept  == u_accum_d.s0_kept);
    end
  end

  // ==========================================================================
  // What the lane reads
  // ==========================================================================
  always_comb begin
    // Transform outputs: all equal but the sweep flag, which is equal
    // wherever the first flag is high
    assert (fft_valid_m == fft_valid_d);
    assert (fft_kind_m  == fft_kind_d);
    assert (fft_keep_m  == fft_keep_d);
    assert (fft_first_m == fft_first_d);
    assert (fft_last_m  == fft_last_d);
    assert (fft_bin_m   == fft_bin_d);
    assert (fft_busy_m  == fft_busy_d);
    assert (!fft_first_d || (fft_sweep_m == fft_sweep_d));

    // Power stage outputs: the same
    assert (pw_valid_m == pw_valid_d);
    assert (pw_kind_m  == pw_kind_d);
    assert (pw_keep_m  == pw_keep_d);
    assert (pw_first_m == pw_first_d);
    assert (pw_last_m  == pw_last_d);
    assert (pw_bin_m   == pw_bin_d);
    assert (pw_busy_m  == pw_busy_d);
    assert (!pw_first_d || (pw_sweep_m == pw_sweep_d));

    // Accumulator: the sweep flag's one use, and the input stage it reads
    assert (u_accum_m.s0_clear == u_accum_d.s0_clear);
    assert (u_accum_m.s0_valid == u_accum_d.s0_valid);
    assert (u_accum_m.s0_kind  == u_accum_d.s0_kind);
    assert (u_accum_m.s0_first == u_accum_d.s0_first);
    assert (u_accum_m.s0_kept  == u_accum_d.s0_kept);
    assert (u_accum_m.kept_q   == u_accum_d.kept_q);
    assert (!u_accum_d.s0_first || (u_accum_m.s0_sweep == u_accum_d.s0_sweep));
  end

  // Invariants that carry the induction: the transforms' tag and framing
  // registers stay equal, and along the power stage's delay line the sweep
  // flag may differ only beside a low first flag
  always_comb begin
    assert (u_fft_m.tag_slot[0]  == u_fft_d.tag_slot[0]);
    assert (u_fft_m.tag_slot[1]  == u_fft_d.tag_slot[1]);
    assert (u_fft_m.tag_write    == u_fft_d.tag_write);
    assert (u_fft_m.tag_read     == u_fft_d.tag_read);
    assert (u_fft_m.start_delay  == u_fft_d.start_delay);
    assert (u_fft_m.out_position == u_fft_d.out_position);
    for (int i = 0; i < PW_LATENCY; i++) begin
      assert (u_power_m.valid_delay[i] == u_power_d.valid_delay[i]);
      assert ((u_power_m.tag_delay[i] | 13'(1 << SWEEP_BIT))
              == (u_power_d.tag_delay[i] | 13'(1 << SWEEP_BIT)));
      assert (!u_power_d.tag_delay[i][FIRST_BIT]
              || (u_power_m.tag_delay[i][SWEEP_BIT]
                  == u_power_d.tag_delay[i][SWEEP_BIT]));
    end
  end

endmodule

// The accumulators' register-file wrappers, left open: they hold the sums,
// which the proof does not read, and their read data takes any value
module skt_regfile_128x64 (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rd_en,
  input  logic [6:0]          rd_addr,
  output logic [63:0]         rd_data,
  input  logic                wr_en,
  input  logic [6:0]          wr_addr,
  input  logic [63:0]         wr_data
);
endmodule

// The stage 2 commutator's delay-line wrappers, left open: they lie in the
// transforms' data path, which the proof cuts
module skt_regfile_64x64 (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rd_en,
  input  logic [5:0]          rd_addr,
  output logic [63:0]         rd_data,
  input  logic                wr_en,
  input  logic [5:0]          wr_addr,
  input  logic [63:0]         wr_data
);
endmodule
