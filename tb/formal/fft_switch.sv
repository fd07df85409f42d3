// ----------------------------------------------------------------------------
// fft_switch.sv : miter of the transform against lane mutant 97
// ----------------------------------------------------------------------------
// Lane mutant 97 holds the stage 4 switch's in_active at 1 (rtl/skt_fft.sv,
// the line "in_active <= (in_position != 7'd127)" of g_stage[4]). The miter
// runs the design (u_orig) and a copy made by tests/cases/fft_switch_m97.sed
// (u_mut, module skt_fft_m97) from the same inputs, which are all free: any
// pass start pattern, any tags and any data in any cycle, and any reset after
// the first. Both copies start in the same state (see "Power-up" below).
//
// It proves that
//  - every output other than fft_a and fft_b is equal in every cycle;
//  - every signal that steers the datapath (the switches, stage 7's turn,
//    the twiddle table addresses) is equal in every cycle, except the stage 4
//    switch, which the mutant changes;
//  - fft_a and fft_b are equal whenever fft_valid is high, from the first
//    reset edge on (bins_a_equal, bins_b_equal).
//
// Abstraction of the datapath: the copies' data registers are not compared
// bit by bit. A one-bit difference mark follows each datapath slot of stages
// 4 to 8 instead; a slot whose mark is low holds the same value in both
// copies. The marks are built here from the datapath's own structure:
//  - stages 1 to 3 are the same logic in both copies, driven by the same
//    inputs, steered by equal signals (asserted) and started alike, so their
//    outputs, the stage 4 inputs, are equal: their mark is 0;
//  - a switch (skt_fft_commutator) passes its inputs through two delay lines
//    of DELAY and two selects, each taken by its own copy's swap. A select
//    output is marked when the two swaps differ or when the selected input is
//    marked; delays delay the mark. This follows the commutator line by line
//    (to_delay, second, first), in its flop version, which stages 3 to 8 use;
//  - a butterfly's sum and difference are registered functions of first,
//    second and rotate; rotate is equal (asserted), so both are marked one
//    cycle after either input is marked;
//  - the twiddle multiply (stages up to 6) gives data_out from data_in of
//    four cycles before and the table words of three cycles before, whose
//    address is equal (asserted), and the sum waits in a four-deep delay, so
//    both stage outputs carry the butterfly's mark four cycles later; stages
//    7 and 8 pass the butterfly's outputs straight on.
// A mark over-approximates where the copies can differ, so a low mark at
// fft_a and fft_b whenever fft_valid is high shows that the mutant changes no
// bin that is read. The real datapath registers are left out of the solver,
// which sees only the control logic of both copies and the marks. The marks
// model no arithmetic, only which slot a word comes from and when, so the
// abstraction is sound for a mutant that changes only a switch's swap.
//
// The proof is by k-induction (fft_switch.sby). The pass age assertions
// below are aids that tie the design's counters to the pass starts; with
// them the induction needs a depth above the 84 cycles that a mark can stay
// in stages 4 to 8.
//
// The transform's outputs go to the sequencer (busy) and to skt_power
// (everything else). skt_power, and through it the accumulator, take the bins
// only with fft_valid (fft_switch_reader.sv).
module fft_switch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        win_valid,
  input  logic [1:0]  win_kind,
  input  logic        win_keep,
  input  logic        win_sweep,
  input  logic [6:0]  win_k,
  input  logic [31:0] win_a,
  input  logic [31:0] win_b
);

  import skt_pkg::*;

  logic                   o_valid, m_valid;
  logic [1:0]             o_kind, m_kind;
  logic                   o_keep, m_keep;
  logic                   o_sweep, m_sweep;
  logic                   o_first, m_first;
  logic                   o_last, m_last;
  logic [6:0]             o_bin, m_bin;
  logic [2*FFT_OUT_W-1:0] o_a, m_a;
  logic [2*FFT_OUT_W-1:0] o_b, m_b;
  logic                   o_busy, m_busy;

  skt_fft u_orig (
    .clk       (clk),
    .rst_n     (rst_n),
    .win_valid (win_valid),
    .win_kind  (win_kind),
    .win_keep  (win_keep),
    .win_sweep (win_sweep),
    .win_k     (win_k),
    .win_a     (win_a),
    .win_b     (win_b),
    .fft_valid (o_valid),
    .fft_kind  (o_kind),
    .fft_keep  (o_keep),
    .fft_sweep (o_sweep),
    .fft_first (o_first),
    .fft_last  (o_last),
    .fft_bin   (o_bin),
    .fft_a     (o_a),
    .fft_b     (o_b),
    .busy      (o_busy)
  );

  skt_fft_m97 u_mut (
    .clk       (clk),
    .rst_n     (rst_n),
    .win_valid (win_valid),
    .win_kind  (win_kind),
    .win_keep  (win_keep),
    .win_sweep (win_sweep),
    .win_k     (win_k),
    .win_a     (win_a),
    .win_b     (win_b),
    .fft_valid (m_valid),
    .fft_kind  (m_kind),
    .fft_keep  (m_keep),
    .fft_sweep (m_sweep),
    .fft_first (m_first),
    .fft_last  (m_last),
    .fft_bin   (m_bin),
    .fft_a     (m_a),
    .fft_b     (m_b),
    .busy      (m_busy)
  );

  // ==========================================================================
  // Power-up
  // ==========================================================================
  // The proof starts in reset, as the lane does (the interface specification
  // holds core_rst_n low after power-up). Every register starts at any
  // value, the same in both copies: the miter compares the design with the
  // mutant from one power-up state, which is what the mutation run's
  // side-by-side comparison means. Reset is free after the first cycle.
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (!rst_n);
      assume (u_orig.start_delay == u_mut.start_delay);
      assume ({u_orig.tag_write, u_orig.tag_read} == {u_mut.tag_write, u_mut.tag_read});
      assume ({u_orig.fft_valid, u_orig.fft_first, u_orig.fft_last, u_orig.out_position}
              == {u_mut.fft_valid, u_mut.fft_first, u_mut.fft_last, u_mut.out_position});
      assume (u_orig.tag_slot[0] == u_mut.tag_slot[0]);
      assume (u_orig.tag_slot[1] == u_mut.tag_slot[1]);
      assume ({u_orig.fft_kind, u_orig.fft_keep, u_orig.fft_sweep}
              == {u_mut.fft_kind, u_mut.fft_keep, u_mut.fft_sweep});
      assume (u_orig.in_k == u_mut.in_k);
      assume (u_orig.g_stage[1].g_twiddle.index == u_mut.g_stage[1].g_twiddle.index);
      assume (u_orig.g_stage[2].g_twiddle.g_later.position == u_mut.g_stage[2].g_twiddle.g_later.position);
      assume (u_orig.g_stage[3].g_twiddle.g_later.position == u_mut.g_stage[3].g_twiddle.g_later.position);
      assume (u_orig.g_stage[4].g_twiddle.g_later.position == u_mut.g_stage[4].g_twiddle.g_later.position);
      assume (u_orig.g_stage[5].g_twiddle.g_later.position == u_mut.g_stage[5].g_twiddle.g_later.position);
      assume (u_orig.g_stage[6].g_twiddle.g_later.position == u_mut.g_stage[6].g_twiddle.g_later.position);
      assume (u_orig.g_stage[7].g_rotate.position == u_mut.g_stage[7].g_rotate.position);
      assume ({u_orig.g_stage[2].g_switch.in_active, u_orig.g_stage[2].g_switch.in_position, u_orig.g_stage[2].g_switch.swap}
              == {u_mut.g_stage[2].g_switch.in_active, u_mut.g_stage[2].g_switch.in_position, u_mut.g_stage[2].g_switch.swap});
      assume ({u_orig.g_stage[3].g_switch.in_active, u_orig.g_stage[3].g_switch.in_position, u_orig.g_stage[3].g_switch.swap}
              == {u_mut.g_stage[3].g_switch.in_active, u_mut.g_stage[3].g_switch.in_position, u_mut.g_stage[3].g_switch.swap});
      assume ({u_orig.g_stage[4].g_switch.in_active, u_orig.g_stage[4].g_switch.in_position, u_orig.g_stage[4].g_switch.swap}
              == {u_mut.g_stage[4].g_switch.in_active, u_mut.g_stage[4].g_switch.in_position, u_mut.g_stage[4].g_switch.swap});
      assume ({u_orig.g_stage[5].g_switch.in_active, u_orig.g_stage[5].g_switch.in_position, u_orig.g_stage[5].g_switch.swap}
              == {u_mut.g_stage[5].g_switch.in_active, u_mut.g_stage[5].g_switch.in_position, u_mut.g_stage[5].g_switch.swap});
      assume ({u_orig.g_stage[6].g_switch.in_active, u_orig.g_stage[6].g_switch.in_position, u_orig.g_stage[6].g_switch.swap}
              == {u_mut.g_stage[6].g_switch.in_active, u_mut.g_stage[6].g_switch.in_position, u_mut.g_stage[6].g_switch.swap});
      assume ({u_orig.g_stage[7].g_switch.in_active, u_orig.g_stage[7].g_switch.in_position, u_orig.g_stage[7].g_switch.swap}
              == {u_mut.g_stage[7].g_switch.in_active, u_mut.g_stage[7].g_switch.in_position, u_mut.g_stage[7].g_switch.swap});
      assume ({u_orig.g_stage[8].g_switch.in_active, u_orig.g_stage[8].g_switch.in_position, u_orig.g_stage[8].g_switch.swap}
              == {u_mut.g_stage[8].g_switch.in_active, u_mut.g_stage[8].g_switch.in_position, u_mut.g_stage[8].g_switch.swap});
    end
  end

  // Judged from the first reset edge on
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) started <= 1'b1;
  end

  // ==========================================================================
  // Difference marks of stages 4 to 8
  // ==========================================================================
  // The marks start low, as both copies start alike.
  logic mark_upper [3:8];
  logic mark_lower [3:8];

  assign mark_upper[3] = 1'b0;
  assign mark_lower[3] = 1'b0;

  for (genvar s = 4; s <= 8; s++) begin : g_mark
    localparam int DELAY = 128 >> (s - 1);

    logic             swap_orig;
    logic             swap_mut;
    logic             split;
    logic [DELAY-1:0] lower_line = '0;
    logic [DELAY-1:0] out_line   = '0;
    logic             lower_delayed;
    logic             to_delay;
    logic             first      = 1'b0;
    logic             second     = 1'b0;
    logic             butterfly  = 1'b0;

    assign swap_orig = u_orig.g_stage[s].g_switch.swap;
    assign swap_mut  = u_mut.g_stage[s].g_switch.swap;
    assign split     = swap_orig ^ swap_mut;

    // Commutator: to_delay and second select by swap, first leaves the
    // second delay line through a flop
    assign lower_delayed = lower_line[DELAY-1];
    assign to_delay      = split | (swap_orig ? lower_delayed : mark_upper[s-1]);

    always_ff @(posedge clk) begin
      lower_line <= DELAY'({lower_line, mark_lower[s-1]});
      out_line   <= DELAY'({out_line, to_delay});
      second     <= split | (swap_orig ? mark_upper[s-1] : lower_delayed);
      first      <= out_line[DELAY-1];
    end

    // Butterfly: sum and difference registered from first and second
    always_ff @(posedge clk) begin
      butterfly <= first | second;
    end

    if (s <= 6) begin : g_twiddle
      // Twiddle multiply and sum delay, four cycles each
      logic [3:0] line = '0;

      always_ff @(posedge clk) begin
        line <= {line[2:0], butterfly};
      end

      assign mark_upper[s] = line[3];
      assign mark_lower[s] = line[3];
    end else begin : g_direct
      assign mark_upper[s] = butterfly;
      assign mark_lower[s] = butterfly;
    end
  end

  // ==========================================================================
  // Pass ages (proof aids)
  // ==========================================================================
  // These assertions only help the induction: they tie each counter to the
  // pass starts that set it. A stage whose counter is loaded OFFSET cycles
  // after a start has the age t - S - OFFSET, for the latest start S with
  // S + OFFSET <= t. Starts of the last LATENCY cycles are in start_delay;
  // older_age counts the cycles since the latest older one, from LATENCY + 1.
  localparam int LATENCY = 166;  // skt_fft's LATENCY, the width of start_delay
  localparam int OLDEST  = 1023;

  logic       older_seen = 1'b0;
  logic [9:0] older_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_seen <= 1'b0;
    end else if (u_orig.start_delay[LATENCY]) begin
      older_seen <= 1'b1;
      older_age  <= 10'(LATENCY + 1);
    end else if (older_age != 10'(OLDEST)) begin
      older_age  <= older_age + 10'd1;
    end
  end

  function automatic logic [10:0] pass_age(input logic [LATENCY:1] starts, input int offset);
    logic       found;
    logic [9:0] age;
    found = older_seen;
    age   = older_age - 10'(offset);
    for (int j = LATENCY; j >= offset; j--) begin
      if (starts[j]) begin
        found = 1'b1;
        age   = 10'(j - offset);
      end
    end
    return {found, age};
  endfunction

  localparam int STAGE_OFFSET [2:8] = '{5, 75, 113, 135, 149, 159, 163};

  for (genvar s = 2; s <= 8; s++) begin : g_age
    logic       found;
    logic [9:0] age;

    assign {found, age} = pass_age(u_orig.start_delay, STAGE_OFFSET[s]);

    always_comb begin
      if (started) begin
        if (found && age < 10'd128) begin
          assert (u_orig.g_stage[s].g_switch.in_active);
          assert (u_orig.g_stage[s].g_switch.in_position == age[6:0]);
        end else begin
          assert (!u_orig.g_stage[s].g_switch.in_active);
          assert (u_orig.g_stage[s].g_switch.in_position == 7'd0);
        end
      end
    end
  end

  // The output counter
  always_comb begin
    if (started) begin
      if (older_seen && older_age < 10'(LATENCY + 1 + 128)) begin
        assert (u_orig.fft_valid);
        assert (u_orig.out_position == 7'(older_age - 10'(LATENCY + 1)));
      end else begin
        assert (!u_orig.fft_valid);
        assert (u_orig.out_position == 7'd0);
      end
    end
  end

  // ==========================================================================
  // Control equal in both copies
  // ==========================================================================
  always_comb begin
    assert (o_valid == m_valid);
    assert (o_kind  == m_kind);
    assert (o_keep  == m_keep);
    assert (o_sweep == m_sweep);
    assert (o_first == m_first);
    assert (o_last  == m_last);
    assert (o_bin   == m_bin);
    assert (o_busy  == m_busy);

    // Internal state that decides them later
    assert (u_orig.start_delay  == u_mut.start_delay);
    assert (u_orig.tag_write    == u_mut.tag_write);
    assert (u_orig.tag_read     == u_mut.tag_read);
    assert (u_orig.tag_slot[0]  == u_mut.tag_slot[0]);
    assert (u_orig.tag_slot[1]  == u_mut.tag_slot[1]);
    assert (u_orig.out_position == u_mut.out_position);

    // Steering of the datapath
    assert (u_orig.in_k == u_mut.in_k);
    assert (u_orig.g_stage[1].g_twiddle.index == u_mut.g_stage[1].g_twiddle.index);
    assert (u_orig.g_stage[2].g_twiddle.index == u_mut.g_stage[2].g_twiddle.index);
    assert (u_orig.g_stage[3].g_twiddle.index == u_mut.g_stage[3].g_twiddle.index);
    assert (u_orig.g_stage[4].g_twiddle.index == u_mut.g_stage[4].g_twiddle.index);
    assert (u_orig.g_stage[5].g_twiddle.index == u_mut.g_stage[5].g_twiddle.index);
    assert (u_orig.g_stage[6].g_twiddle.index == u_mut.g_stage[6].g_twiddle.index);
    assert (u_orig.g_stage[7].rotate == u_mut.g_stage[7].rotate);

    assert (u_orig.g_stage[2].g_switch.swap == u_mut.g_stage[2].g_switch.swap);
    assert (u_orig.g_stage[3].g_switch.swap == u_mut.g_stage[3].g_switch.swap);
    assert (u_orig.g_stage[5].g_switch.swap == u_mut.g_stage[5].g_switch.swap);
    assert (u_orig.g_stage[6].g_switch.swap == u_mut.g_stage[6].g_switch.swap);
    assert (u_orig.g_stage[7].g_switch.swap == u_mut.g_stage[7].g_switch.swap);
    assert (u_orig.g_stage[8].g_switch.swap == u_mut.g_stage[8].g_switch.swap);

    assert ({u_orig.g_stage[2].g_switch.in_active, u_orig.g_stage[2].g_switch.in_position}
            == {u_mut.g_stage[2].g_switch.in_active, u_mut.g_stage[2].g_switch.in_position});
    assert ({u_orig.g_stage[3].g_switch.in_active, u_orig.g_stage[3].g_switch.in_position}
            == {u_mut.g_stage[3].g_switch.in_active, u_mut.g_stage[3].g_switch.in_position});
    assert ({u_orig.g_stage[5].g_switch.in_active, u_orig.g_stage[5].g_switch.in_position}
            == {u_mut.g_stage[5].g_switch.in_active, u_mut.g_stage[5].g_switch.in_position});
    assert ({u_orig.g_stage[6].g_switch.in_active, u_orig.g_stage[6].g_switch.in_position}
            == {u_mut.g_stage[6].g_switch.in_active, u_mut.g_stage[6].g_switch.in_position});
    assert ({u_orig.g_stage[7].g_switch.in_active, u_orig.g_stage[7].g_switch.in_position}
            == {u_mut.g_stage[7].g_switch.in_active, u_mut.g_stage[7].g_switch.in_position});
    assert ({u_orig.g_stage[8].g_switch.in_active, u_orig.g_stage[8].g_switch.in_position}
            == {u_mut.g_stage[8].g_switch.in_active, u_mut.g_stage[8].g_switch.in_position});
    assert (u_orig.g_stage[2].g_twiddle.g_later.position == u_mut.g_stage[2].g_twiddle.g_later.position);
    assert (u_orig.g_stage[3].g_twiddle.g_later.position == u_mut.g_stage[3].g_twiddle.g_later.position);
    assert (u_orig.g_stage[4].g_twiddle.g_later.position == u_mut.g_stage[4].g_twiddle.g_later.position);
    assert (u_orig.g_stage[5].g_twiddle.g_later.position == u_mut.g_stage[5].g_twiddle.g_later.position);
    assert (u_orig.g_stage[6].g_twiddle.g_later.position == u_mut.g_stage[6].g_twiddle.g_later.position);
    assert (u_orig.g_stage[7].g_rotate.position == u_mut.g_stage[7].g_rotate.position);
  end

  // ==========================================================================
  // Bins equal whenever they are valid
  // ==========================================================================
  always_comb begin
    if (started && o_valid) begin
      bins_a_equal : assert (!mark_upper[8]);
      bins_b_equal : assert (!mark_lower[8]);
    end
  end

endmodule
