// ----------------------------------------------------------------------------
// skt_tb_top_cases.sv : squarer, window, drain and floor restart cases of skt_tb
// ----------------------------------------------------------------------------
// Included in the body of skt_tb.

  // ==========================================================================
  // power_squares
  // ==========================================================================
  // The squarer adds its chunk squares and low low_cross terms into a partial
  // sum before the high low_cross terms. Bit 26 of that sum is set for about
  // half of the powers from 2^13 to 2^14 and for none below 2^13.
  function automatic bit square_partial_bit(int unsigned value, int position);
    longint signed   top;
    longint unsigned chunk [3];
    longint unsigned squares;
    longint unsigned low_cross;
    longint unsigned partial;
    top = longint'((value >> 18) & 127);
    if (top >= 64) top -= 128;
    for (int c = 0; c < 3; c++) chunk[c] = longint'((value >> (6 * c)) & 63);
    squares = (longint'(top * top) & 64'hFFF) << 36 | (chunk[2] * chunk[2]) << 24
            | (chunk[1] * chunk[1]) << 12 | chunk[0] * chunk[0];
    low_cross = (chunk[0] * chunk[1] + ((chunk[0] * chunk[2]) << 6)) & 64'h3_FFFF;
    partial = (squares + (low_cross << 7)) & 64'hFFFF_FFFF_FFFF;
    return partial[position];
  endfunction

  // Integrations of four frames on lane 0 whose kurtosis outcome turns if
  // every power with the bit set lost its weight 2^26 from S2
  task automatic check_square_reach(input int lane, input int position, input int least);
    lane_model lm;
    cfg_t      cfg;
    entry_t    blank;
    int        with_bit;
    int        turned;
    lm = chk.lanes[lane];
    cfg = chk.cfg;
    blank = '{seeded: 0, floor: 0, duty: 0};
    with_bit = 0;
    turned = 0;
    for (int start = 0; start + 4 <= lm.frames; start += 4) begin
      for (int b = 0; b < 256; b++) begin
        longint unsigned s1;
        longint unsigned s2;
        int unsigned     peak;
        longint unsigned lost;
        decision_t       exact;
        decision_t       trimmed;
        lost = 0;
        for (int f = start; f < start + 4; f++)
          if (square_partial_bit(lm.p(f, b), position)) lost += 64'd1 << position;
        if (lost == 0) continue;
        with_bit++;
        lm.sums(start, 4, b, s1, s2, peak);
        exact = decide(s1, s2, 4, 0, blank, NO_LIMIT, cfg);
        trimmed = decide(s1, s2 - lost, 4, 0, blank, NO_LIMIT, cfg);
        if (exact.kurt_ok != trimmed.kurt_ok) turned++;
      end
    end
    $display("[%0t] lane %0d: %0d frames, %0d integrations with partial bit %0d set, %0d of them turn without it",
             $time, lane, lm.frames, with_bit, position, turned);
    if (turned < least)
      bench_fail($sformatf("lane %0d stimulus: %0d integrations turn on partial bit %0d of the power square, %0d needed",
                           lane, turned, position, least));
  endtask

  // Noise of amplitude 8192 gives powers near 2^33 before the shift, so a
  // shift of 20 puts most of them between 2^12 and 2^15. At M = 4 the
  // kurtosis estimate moves by about 0.2 for each 2^26 of S2 there, and a
  // lower threshold of 1.0 sits at the middle of the estimates. Limits of 0
  // make every lane-bin give a record, so each kurtosis outcome is checked.
  task automatic test_power_squares();
    watchdog_cycles = 60000;
    power_on();
    wr(POWER_SHIFT, 20);
    wr(INT_LEN, 4);
    noise_thresholds(16'h4000, 16'hB000);
    limits_zero(8'h01);
    traffic = 1;
    enable_lanes(8'h01);
    wait_sweeps(8'h01, 3);
    disable_lanes(8'h01);
    traffic = 0;
    check_square_reach(0, 26, 20);
    check_kurtosis_split();
    check_counters(8'h01);
    finish($sformatf("power_squares: %0d records checked", chk.records));
  endtask

  initial begin wait (bench_ready); forever begin await_turn("power_squares"); test_power_squares(); end_test(); end end

  // ==========================================================================
  // window_reopen
  // ==========================================================================
  // After a core reset a lane takes no window write before its
  // initialization pass has ended, about 130 core cycles after the release.
  // A window write presented at the release is cut there by axi_rst_n,
  // after its request, and the core side completes it. The write presented
  // at the release of axi_rst_n, to the same lane, must wait for the first
  // one's acknowledge, and both coefficients must stand.
  localparam int REOPEN_ROUNDS = 2;
  int reopen_offset [REOPEN_ROUNDS] = '{24, 40};

  task automatic test_window_reopen();
    logic [1:0] resp;
    bit late;
    watchdog_cycles = 60000;
    power_on();
    traffic = 1;
    for (int round = 0; round < REOPEN_ROUNDS; round++) begin
      int trial;
      int lane;
      trial = 60 + round;
      lane = trial_lane(trial, 0);
      core_rst_n = 1'b0;
      chk.core_reset();
      cycles(16);
      #(period_ns / 4.0);
      core_rst_n = 1'b1;
      cut_write(WINDOW_KIND, 0, reopen_offset[round], trial, resp, late);
      chk.lanes[lane].window[trial_place(trial, 0)] = trial_data(WINDOW_KIND, trial, 0);
      chk.lanes[lane].window[trial_place(trial, 1)] = trial_data(WINDOW_KIND, trial, 1);
      $display("[%0t] window write to lane %0d cut by axi_rst_n %0d core cycles after its address",
               $time, lane, reopen_offset[round]);
      wait_init();
      wr(INT_LEN, 2);
      every_bin_occupied();
      window_frames(8'h01 << lane);
      lane_run[lane] = 0;
      lane_accept[lane] = 0;
      chk.lanes[lane].abandon();
      set_enable(lane, 0);
    end
    traffic = 0;
    finish($sformatf("window_reopen: %0d rounds, %0d records checked", REOPEN_ROUNDS, chk.records));
  endtask

  initial begin wait (bench_ready); forever begin await_turn("window_reopen"); test_window_reopen(); end_test(); end end

  // ==========================================================================
  // drain_rate
  // ==========================================================================
  // Eight lanes at the full rate with clocks within 3 ppm of each other, so
  // that they pass in step, at INT_LEN 23, the shortest integration that is
  // drained as fast as it is produced. Limits of 0 queue every lane-bin as a
  // record and tready stays high. Nothing is written or read after the
  // enable until the sweeps have been judged. +drain_sweeps=N judges N
  // sweeps of every lane instead of 4, for a long run.
  localparam int DRAIN_INT_LEN = 23;
  localparam int DRAIN_SWEEPS  = 4;

  // A bin read in frame f hands over the frames since its last read and is
  // written with frame f, so the sum of its M values is the frame in which
  // it was read. A sweep starts with the first frame in which one of its
  // bins is read: at full rate a lane hands a bin to the arbiter at least
  // every 17 core cycles, several in every frame pass.
  task automatic check_sweep_starts(input int lane, output int checked, output int late, output int overrun,
                                    output string starts);
    int            read [256];
    bit            seen [256];
    sweep_record_t e;
    int            first;
    int            last;
    int            due;
    bin_record_t   r;
    due = 0;
    checked = 0;
    late = 0;
    overrun = 0;
    starts = "";
    for (int b = 0; b < 256; b++) read[b] = 0;
    for (int k = 0; k < lane_sweeps[lane].size() && !lane_sweeps[lane][k].flush; k++) begin
      e = lane_sweeps[lane][k];
      first = -1;
      last = -1;
      for (int b = 0; b < 256; b++) seen[b] = 0;
      for (int i = (k == 0) ? 0 : sweep_from[lane][k - 1]; i < sweep_from[lane][k]; i++) begin
        r = lane_bins[lane][i];
        if (seen[r.bin]) bench_fail($sformatf("lane %0d bin %0d read twice in sweep %0d", lane, r.bin, e.sweep));
        seen[r.bin] = 1;
        read[r.bin] += r.m;
        if (first < 0 || read[r.bin] < first) first = read[r.bin];
        if (read[r.bin] > last) last = read[r.bin];
      end
      for (int b = 0; b < 256; b++)
        if (!seen[b]) bench_fail($sformatf("lane %0d sweep %0d ends without a record of bin %0d", lane, e.sweep, b));
      if (e.sweep != k) bench_fail($sformatf("lane %0d: end-of-sweep record %0d carries sweep number %0d", lane, k, e.sweep));
      checked++;
      due += DRAIN_INT_LEN;
      starts = {starts, $sformatf(" %0d", first)};

      // Started INT_LEN frames after the one before, ended before the next is due
      if (first != due) late++;
      if (last >= first + DRAIN_INT_LEN || int'(e.frames) < last || int'(e.frames) > first + DRAIN_INT_LEN) begin
        if (overrun == 0)
          $display("[%0t] lane %0d sweep %0d starts at frame %0d, reads its last bin in frame %0d and ends at frame count %0d, after the next sweep was due at frame %0d",
                   $time, lane, e.sweep, first, last, e.frames, first + DRAIN_INT_LEN);
        overrun++;
      end
      due = first;
    end
  endtask

  function automatic string expected_starts(input int sweeps);
    string text;
    text = "";
    for (int k = 1; k <= sweeps; k++) text = {text, $sformatf(" %0d", k * DRAIN_INT_LEN)};
    return text;
  endfunction

  task automatic test_drain_rate();
    int    checked [8];
    int    late [8];
    int    overrun [8];
    int    sweeps;
    int    late_total;
    int    overrun_total;
    int    shown;
    string starts [8];
    int    wanted;
    if (!$value$plusargs("drain_sweeps=%d", wanted)) wanted = DRAIN_SWEEPS;
    watchdog_cycles = 120000 + 5000 * wanted;
    power_on_minimum();
    wr(INT_LEN, DRAIN_INT_LEN);
    limits_zero(8'hFF);
    for (int l = 0; l < 8; l++) begin
      lane_drift[l] = (l == 0) ? 0 : ((l % 2) ? 1 : -1) * (90000 + 10000 * l);
      lane_tone_bin[l] = 17 + 29 * l;
      lane_tone_amp[l] = 4096 + 2048 * (l % 3);
    end
    fork
      tap_records();
    join_none
    traffic = 1;
    enable_lanes(8'hFF);
    wait_sweeps(8'hFF, wanted);

    sweeps = 0;
    late_total = 0;
    overrun_total = 0;
    shown = 0;
    for (int l = 0; l < 8; l++) begin
      check_sweep_starts(l, checked[l], late[l], overrun[l], starts[l]);
      $display("[%0t] lane %0d sweeps start at frames%s", $time, l, starts[l]);
      sweeps += checked[l];
      late_total += late[l];
      overrun_total += overrun[l];
      if (late[l] + overrun[l] > 0 && late[shown] + overrun[shown] == 0) shown = l;
    end
    if (late_total + overrun_total > 0)
      bench_fail($sformatf("INT_LEN %0d: %0d of %0d sweeps do not start %0d frames after the one before and %0d end after the next was due; lane %0d sweeps start at frames%s, expected%s",
                           DRAIN_INT_LEN, late_total, sweeps, DRAIN_INT_LEN, overrun_total, shown, starts[shown],
                           expected_starts(checked[shown])));

    disable_lanes(8'hFF);
    traffic = 0;
    for (int l = 0; l < 8; l++) if (chk.skipped[l] != 0) bench_fail($sformatf("lane %0d: %0d records with frames missed", l, chk.skipped[l]));
    expect_read(DROPPED_RECORDS, 0, "DROPPED_RECORDS after the drain");
    check_counters(8'hFF);
    finish($sformatf("drain_rate: %0d sweeps started on time, %0d records checked", sweeps, chk.records));
  endtask

  initial begin wait (bench_ready); forever begin await_turn("drain_rate"); test_drain_rate(); end_test(); end end

  // ==========================================================================
  // power_shift_rate
  // ==========================================================================
  // POWER_SHIFT written with its value again as soon as STATUS bit 0 shows
  // the floor restart done, while eight lanes run at the full rate with
  // every limit 0, over more than 2048 frames, so that a lane-bin left
  // unread that long would wrap its 11-bit M. Every record must hold
  // exactly the frames since the lane-bin's last read. The run takes about
  // 500,000 core cycles and stands apart from sign-off's bench runs.
  localparam int RESTART_INT_LEN = 4;
  localparam int RESTART_FRAMES  = 2300;

  task automatic test_power_shift_rate();
    int writes;
    watchdog_cycles = 700000;
    power_on_minimum();
    wr(INT_LEN, RESTART_INT_LEN);
    limits_zero(8'hFF);
    traffic = 1;
    enable_lanes(8'hFF);
    writes = 0;
    while (chk.lanes[0].frames < RESTART_FRAMES) begin
      wr(POWER_SHIFT, 16);
      writes++;
    end
    $display("[%0t] %0d POWER_SHIFT writes over %0d frames", $time, writes, chk.lanes[0].frames);
    wait_sweeps(8'hFF, 2);
    disable_lanes(8'hFF);
    traffic = 0;
    for (int l = 0; l < 8; l++) if (chk.skipped[l] != 0) bench_fail($sformatf("lane %0d: %0d records with frames missed", l, chk.skipped[l]));
    check_counters(8'hFF);
    finish($sformatf("power_shift_rate: %0d POWER_SHIFT writes, %0d records checked", writes, chk.records));
  endtask

  initial begin wait (bench_ready); forever begin await_turn("power_shift_rate"); test_power_shift_rate(); end_test(); end end

  // ==========================================================================
  // reset_enabled_stopped
  // ==========================================================================
  // Every lane enabled, and axi_clk already stopped by core_rst_n when
  // axi_rst_n and the lane resets are asserted, so that the register file
  // holds LANE_ENABLE at 0xFF until axi_rst_n reaches it after the core's
  // release (interface specification, section 4). No lane has been enabled
  // since that core reset, so none may flush: IRQ_STATUS reads 0 after the
  // resets, and each lane's first sweep, checked by the model, is number 0.
  task automatic test_reset_enabled_stopped();
    int flush_count [8];
    int axi_edges;
    watchdog_cycles = 120000;
    power_on_minimum();
    wr(INT_LEN, 4);
    lane_mask = 8'hFF;
    wr(LANE_ENABLE, lane_mask);
    expect_read(LANE_ENABLE, 32'hFF, "LANE_ENABLE before the resets");
    cycles(40);
    for (int l = 0; l < 8; l++) flush_count[l] = chk.flush_eos[l];

    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    chk.core_reset();
    cycles(4);
    axi_edges = 0;
    fork
      begin
        @(posedge axi_clk_out);
        axi_edges++;
      end
      cycles(4);
    join_any
    disable fork;
    if (axi_edges != 0) bench_fail("axi_clk_out still running four core cycles into core_rst_n");
    axi_rst_n = 1'b0;
    lane_rst_n = '0;
    config_reset();
    thresholds_settled();
    cycles(12);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    cycles(8);
    #(period_ns / 4.0);
    axi_rst_n = 1'b1;
    lane_rst_n = '1;
    $display("[%0t] resets with every lane enabled and axi_clk stopped", $time);
    wait_init();
    cycles(100);
    for (int l = 0; l < 8; l++)
      if (chk.flush_eos[l] != flush_count[l])
        bench_fail($sformatf("lane %0d flushed after resets with every lane enabled and axi_clk stopped", l));
    expect_reset_values("register after resets with every lane enabled and axi_clk stopped");

    every_bin_occupied();
    limits_zero(8'h81);
    traffic = 1;
    enable_lanes(8'hFF);
    wait_sweeps(8'hFF, 1);
    disable_lanes(8'hFF);
    traffic = 0;
    check_counters(8'hFF);
    finish($sformatf("reset_enabled_stopped: %0d records checked", chk.records));
  endtask

  initial begin wait (bench_ready); forever begin await_turn("reset_enabled_stopped"); test_reset_enabled_stopped(); end_test(); end end

  // ==========================================================================
  // readout_restart
  // ==========================================================================
  // Six lanes with every limit at 0, so that every bin with power gives a
  // record, run at the nominal rate with INT_LEN 2 and POWER_SHIFT 14. In
  // each round the lanes are enabled one at a time in lane order, 0 to 40
  // core cycles apart, run for 3,840 core cycles (ten integrations), and are
  // disabled and flushed, with a rest of 0 to 300 core cycles after it. The
  // starts move the lanes' passes against one another and against the
  // arbiter's slots: a lane's readout queue fills behind the other lanes,
  // runs empty near the end of its sweep, and then takes lone items a few
  // cycles apart. The model checks every record and that every sweep holds
  // all 256 bins, so an item that a link drops or passes twice fails the
  // run (specification, section 3.5). The gaps, rests and noise levels come
  // from a fixed seed, and the case runs first in its run, from time 0, so
  // that the lanes' clock phases are fixed too. With this seed both rounds
  // lose a record of lane 3 on a copy of the RTL in which the arbiter's
  // third wait stage never loads (README, section 7).
  localparam logic [7:0] RESTART_LANES  = 8'hDD;
  localparam int         RESTART_ROUNDS = 2;
  localparam int         RESTART_SEED   = 204;

  task automatic test_readout_restart();
    watchdog_cycles = 60000;
    stimulus = new(64'(RESTART_SEED));
    power_on();
    wr(INT_LEN, 2);
    wr(POWER_SHIFT, 14);
    limits_zero(RESTART_LANES);
    traffic = 1;
    for (int r = 0; r < RESTART_ROUNDS; r++) begin
      for (int l = 0; l < 8; l++) if (RESTART_LANES[l]) lane_noise[l] = stimulus.range(520, 10400);
      for (int l = 0; l < 8; l++) begin
        if (RESTART_LANES[l]) begin
          lane_mask[l] = 1'b1;
          wr(LANE_ENABLE, lane_mask);
          fork
            begin
              automatic logic [7:0] one = 8'(1 << l);
              start_lanes(one);
            end
          join_none
          cycles(stimulus.range(0, 40));
        end
      end
      cycles(10 * 384);
      disable_lanes(RESTART_LANES);
      cycles(stimulus.range(0, 300));
    end
    traffic = 0;
    check_counters(RESTART_LANES);
    check_parked();
    finish($sformatf("readout_restart: %0d rounds, %0d records checked", RESTART_ROUNDS, chk.records));
  endtask

  initial begin wait (bench_ready); forever begin await_turn("readout_restart"); test_readout_restart(); end_test(); end end
