// ----------------------------------------------------------------------------
// skt_tb_lane_cases.sv : lane saturation, flush and lost-word cases of skt_tb
// ----------------------------------------------------------------------------
// Included in the body of skt_tb.

  // ==========================================================================
  // Tone bins on the record stream
  // ==========================================================================
  int          watch_bin [8] = '{default: -1};
  int          watched [8];
  logic [63:0] watch_beat0;

  // A tone bin that saturates in every frame holds M times the largest P
  function automatic void check_tone_record(logic [63:0] beat0, logic [63:0] beat1);
    int unsigned     lane;
    int unsigned     bin;
    int unsigned     m;
    int unsigned     peak;
    longint unsigned s1;
    lane = 32'(beat0[59:57]);
    bin  = 32'(beat0[56:49]);
    m    = 32'(beat0[43:33]);
    peak = 32'(beat0[20:3]);
    s1   = 64'(beat1[63:29]);
    if (beat0[63:60] != 4'd1 || int'(bin) != watch_bin[lane]) return;
    watched[lane]++;
    if (s1 != longint'(m) * P_MAX || peak != (P_MAX >> 6))
      bench_fail($sformatf("lane %0d tone bin %0d: M %0d S1 %0d peak %0d, saturated frames give S1 %0d peak %0d",
                           lane, bin, m, s1, peak, longint'(m) * P_MAX, P_MAX >> 6));
  endfunction

  // The stream monitor counts a beat at the falling edge before the rising
  // edge that moves it, while the payload stands. Waiting on its count wakes
  // this task once a beat, and only while the test's own checker is in use.
  task automatic watch_tones();
    record_checker own;
    own = chk;
    forever begin
      @(stream_beats);
      if (chk != own) break;
      if (m_axis_tlast) check_tone_record(watch_beat0, m_axis_tdata);
      else watch_beat0 = m_axis_tdata;
    end
  endtask

  // ==========================================================================
  // saturation
  // ==========================================================================
  // Every frame of the model must saturate the tone bin and leave the noise
  // bins below the limit, or the run does not test the limiter.
  task automatic check_saturation_reach(input int lane);
    int saturated;
    int below;
    saturated = 0;
    below = 0;
    for (int f = 0; f < chk.lanes[lane].frames; f++) begin
      for (int b = 0; b < 256; b++) begin
        if (chk.lanes[lane].p(f, b) == P_MAX) saturated += (b == watch_bin[lane]);
        else below += (b != watch_bin[lane]);
      end
    end
    $display("[%0t] lane %0d: tone bin %0d saturated in %0d of %0d frames, %0d tone records, %0d noise powers below the limit",
             $time, lane, watch_bin[lane], saturated, chk.lanes[lane].frames, watched[lane], below);
    if (chk.lanes[lane].frames < 8 || saturated != chk.lanes[lane].frames || below != 255 * chk.lanes[lane].frames)
      bench_fail($sformatf("lane %0d stimulus: tone bin saturated in %0d of %0d frames, %0d noise powers below the limit",
                           lane, saturated, chk.lanes[lane].frames, below));
    if (watched[lane] < 2) bench_fail($sformatf("lane %0d: %0d records of the tone bin", lane, watched[lane]));
  endtask

  // Full-scale tones in a bin of each half of the spectrum over faint noise,
  // with a power shift that leaves only the tone bins above 2^24 - 1
  task automatic test_saturation();
    watchdog_cycles = 100000;
    power_on();
    every_bin_occupied();
    wr(INT_LEN, 4);
    wr(POWER_SHIFT, 8);
    lane_noise[0]    = 256;
    lane_tone_bin[0] = 200;
    lane_tone_amp[0] = 32767;
    lane_noise[1]    = 256;
    lane_tone_bin[1] = 56;
    lane_tone_amp[1] = 32767;
    watch_bin[0]     = 200;
    watch_bin[1]     = 56;
    fork
      watch_tones();
    join_none
    traffic = 1;
    enable_lanes(8'h03);
    wait_sweeps(8'h03, 2);
    disable_lanes(8'h03);
    traffic = 0;

    check_saturation_reach(0);
    check_saturation_reach(1);
    check_counters(8'h03);
    check_parked();
    finish($sformatf("saturation: %0d records checked", chk.records));
  endtask

  // ==========================================================================
  // Resets of minimum length
  // ==========================================================================
  // core_rst_n for 16 core cycles, axi_rst_n for 8 more after it, and each
  // lane_rst_nN for 4 of its lane cycles and 16 core cycles
  task automatic power_on_minimum();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    lane_rst_n = '0;
    fork
      begin
        cycles(16);
        #(period_ns / 4.0);
        core_rst_n = 1'b1;
        cycles(8);
        #(period_ns / 4.0);
        axi_rst_n = 1'b1;
      end
      lane_release_minimum(0);
      lane_release_minimum(1);
      lane_release_minimum(2);
      lane_release_minimum(3);
      lane_release_minimum(4);
      lane_release_minimum(5);
      lane_release_minimum(6);
      lane_release_minimum(7);
    join
    wait_init();
  endtask

  // ==========================================================================
  // Records of each lane at the port
  // ==========================================================================
  // Kept apart from the checker, so that a case can judge a lane whose
  // frames the model does not follow. sweep_from[l][k] is the number of bin
  // records of lane l that came before its end-of-sweep record k.
  bin_record_t   lane_bins [8][$];
  sweep_record_t lane_sweeps [8][$];
  int            sweep_from [8][$];
  realtime       sweep_seen [8][$];

  task automatic tap_records();
    record_checker own;
    logic [63:0]   beat0;
    bin_record_t   bin;
    sweep_record_t sweep;
    own = chk;
    for (int l = 0; l < 8; l++) begin
      lane_bins[l].delete();
      lane_sweeps[l].delete();
      sweep_from[l].delete();
      sweep_seen[l].delete();
    end
    forever begin
      @(stream_beats);
      if (chk != own) break;
      if (!m_axis_tlast) beat0 = m_axis_tdata;
      else if (beat0[63:60] == 4'd1) begin
        bin = unpack_bin(beat0, m_axis_tdata);
        lane_bins[bin.lane].push_back(bin);
      end else if (beat0[63:60] == 4'd2) begin
        sweep = unpack_sweep(beat0, m_axis_tdata);
        sweep_from[sweep.lane].push_back(lane_bins[sweep.lane].size());
        sweep_seen[sweep.lane].push_back($realtime);
        lane_sweeps[sweep.lane].push_back(sweep);
      end
    end
  endtask

  // Flush end-of-sweep record after a disable, within FLUSH_WAIT core cycles
  localparam int FLUSH_WAIT = 20000;

  task automatic await_flush_record(input int lane, input int sweeps, input string when,
                                    output int index);
    logic [31:0] frames;
    int          waited;
    waited = 0;
    index = sweeps;
    forever begin
      while (index < lane_sweeps[lane].size() && !lane_sweeps[lane][index].flush) index++;
      if (index < lane_sweeps[lane].size()) break;
      cycles(8);
      waited += 8;
      if (waited >= FLUSH_WAIT) begin
        rd(LANE_FRAMES + 16'(4 * lane), frames);
        bench_fail($sformatf("lane %0d disabled %s: no flush end-of-sweep record in %0d core cycles, expected one with sweep %0d and frame count %0d (LANE_FRAMES)",
                             lane, when, FLUSH_WAIT, (index == 0) ? 0 : lane_sweeps[lane][index - 1].sweep + 1, frames));
      end
    end
    $display("[%0t] lane %0d disabled %s: flush record %0d core cycles later, sweep %0d frame count %0d",
             $time, lane, when, waited, lane_sweeps[lane][index].sweep, lane_sweeps[lane][index].frames);
  endtask

  // ==========================================================================
  // reenable_prime
  // ==========================================================================
  // Lane 4 at the full rate is disabled 20 words into the new half of a
  // frame pass and enabled again one core cycle after the write's response,
  // so that the lane sees both within that pass. The frame completes, the
  // lane flushes and must then prime, so that its first frame holds 256
  // samples that arrived after the frame in progress. Words keep coming
  // throughout, so no gap forces the priming pass.
  localparam int PRIME_LANE = 4;

  // Words of the new half of the frame in progress at the disable
  word_t overlap_words [32];

  // Frame of the recording from word start on, a priming pass on words
  // start to start + 31 ahead of it. With stale set the first frame takes
  // its first half from the frame in progress at the disable instead.
  function automatic void fresh_frame(input lane_model lm, input int start, input int frame, input bit stale,
                                      output int unsigned power[256]);
    word_t block[64];
    for (int j = 0; j < 64; j++) begin
      if (stale && frame == 0 && j < 32) block[j] = overlap_words[j];
      else block[j] = lm.recorded[start + 32 * frame + j];
    end
    frame_power(block, lm.window, lm.power_shift, power);
  endfunction

  // Records first to last of the lane against the frames from a start.
  // Returns how many records the frames explain, in order, and the first
  // record that they do not.
  function automatic int records_explained(input int lane, input int first, input int last, input int start,
                                           input bit stale, output int missed);
    lane_model       lm;
    int unsigned     power[$];
    int unsigned     frame[256];
    int              next [256];
    longint unsigned s1;
    int unsigned     peak;
    bin_record_t     r;
    lm = chk.lanes[lane];
    for (int b = 0; b < 256; b++) next[b] = 0;
    missed = last;
    for (int i = first; i < last; i++) begin
      r = lane_bins[lane][i];
      while (power.size() < 256 * (next[r.bin] + int'(r.m))) begin
        if (start + 32 * (power.size() / 256) + 64 > lm.recorded.size()) begin
          missed = i;
          return i - first;
        end
        fresh_frame(lm, start, power.size() / 256, stale, frame);
        for (int b = 0; b < 256; b++) power.push_back(frame[b]);
      end
      s1 = 0;
      peak = 0;
      for (int f = next[r.bin]; f < next[r.bin] + int'(r.m); f++) begin
        s1 += power[256 * f + r.bin];
        if ((power[256 * f + r.bin] >> 6) > peak) peak = power[256 * f + r.bin] >> 6;
      end
      if (r.m == 0 || s1 != r.s1 || peak != r.peak) begin
        missed = i;
        return i - first;
      end
      next[r.bin] += r.m;
    end
    return last - first;
  endfunction

  // Sums that the frames of a priming pass from start give a record
  function automatic string expected_sums(input int lane, input int first, input int index, input int start);
    lane_model       lm;
    int              next;
    bin_record_t     r;
    int unsigned     frame[256];
    longint unsigned s1;
    int unsigned     peak;
    lm = chk.lanes[lane];
    r = lane_bins[lane][index];
    next = 0;
    for (int i = first; i < index; i++) if (lane_bins[lane][i].bin == r.bin) next += lane_bins[lane][i].m;
    if (start + 32 * (next + int'(r.m)) + 32 > lm.recorded.size()) return "frames beyond the words recorded";
    s1 = 0;
    peak = 0;
    for (int f = next; f < next + int'(r.m); f++) begin
      fresh_frame(lm, start, f, 0, frame);
      s1 += frame[r.bin];
      if ((frame[r.bin] >> 6) > peak) peak = frame[r.bin] >> 6;
    end
    return $sformatf("S1 %0d peak %0d over frames %0d to %0d", s1, peak, next, next + int'(r.m) - 1);
  endfunction

  task automatic test_reenable_prime();
    sweep_record_t flush;
    logic [31:0]   frames;
    int            lane;
    int            frames_before;
    int            sweeps;
    int            index;
    int            first;
    int            last;
    int            best;
    int            best_count;
    int            best_missed;
    int            found;
    int            guard;
    lane = PRIME_LANE;
    watchdog_cycles = 150000;
    power_on_minimum();
    wr(INT_LEN, 4);
    wr(POWER_SHIFT, 14);
    limits_zero(8'h01 << lane);
    fork
      tap_records();
    join_none
    traffic = 1;
    enable_lanes(8'h01 << lane);
    wait_sweeps(8'h01 << lane, 2);

    // Disable and enable inside one frame pass
    while (chk.lanes[lane].pending.size() != 52) lane_fall(lane);
    for (int j = 0; j < 20; j++) overlap_words[j] = chk.lanes[lane].pending[32 + j];
    frames_before = chk.lanes[lane].frames;
    sweeps = lane_sweeps[lane].size();
    chk.lanes[lane].recorded.delete();
    chk.lanes[lane].recording = 1;
    chk.flushing[lane] = 1;
    lane_mask = lane_mask & ~(8'h01 << lane);
    wr(LANE_ENABLE, lane_mask);
    cycles(1);
    lane_mask = lane_mask | (8'h01 << lane);
    wr(LANE_ENABLE, lane_mask);

    // The frame in progress ends the accumulation and the flush follows.
    // The model takes no word after the flush, so the checker judges the
    // lane's later records by their fields alone.
    await_flush_record(lane, sweeps, "and enabled again within a frame pass", index);
    flush = lane_sweeps[lane][index];
    chk.track[lane] = UNCHECKED;
    chk.accounting[lane] = 0;
    if (!flush.flush || flush.frames != frames_before + 1)
      bench_fail($sformatf("lane %0d: end-of-sweep record flush %0d frame count %0d after the disable, expected flush 1 and frame count %0d with the frame in progress",
                           lane, flush.flush, flush.frames, frames_before + 1));

    // Two sweeps after the flush
    guard = 0;
    while (lane_sweeps[lane].size() < index + 3) begin
      cycles(32);
      guard += 32;
      if (guard > 40000) bench_fail($sformatf("lane %0d: %0d sweeps in %0d core cycles after the flush",
                                              lane, lane_sweeps[lane].size() - index - 1, guard));
    end
    lane_run[lane] = 0;
    chk.lanes[lane].recording = 0;
    first = sweep_from[lane][index];
    last = sweep_from[lane][index + 2];

    // Words 0 to 11 of the recording complete the frame in progress
    for (int j = 20; j < 32; j++) overlap_words[j] = chk.lanes[lane].recorded[j - 20];
    found = -1;
    best = 12;
    best_count = -1;
    best_missed = first;
    for (int start = 12; start + 64 <= chk.lanes[lane].recorded.size() && found < 0; start++) begin
      int count;
      int missed;
      count = records_explained(lane, first, last, start, 0, missed);
      if (count == last - first) found = start;
      else if (count > best_count) begin
        best = start;
        best_count = count;
        best_missed = missed;
      end
    end

    // Without a priming pass the first frame would start with the overlap
    // of the frame in progress, and its second half would be the first new words
    if (found < 0) begin
      bin_record_t r;
      bit          explained;
      int          stale;
      explained = 0;
      for (int start = -20; start + 96 <= chk.lanes[lane].recorded.size() && !explained; start++) begin
        int missed;
        if (records_explained(lane, first, last, start, 1, missed) == last - first) begin
          explained = 1;
          stale = start;
        end
      end
      r = lane_bins[lane][first];
      if (explained)
        bench_fail($sformatf("lane %0d after the flush: bin %0d read with M %0d S1 %0d peak %0d, expected a priming pass on words %0d to %0d after the disable and %s; the lane's %0d records since the flush match a first frame of the overlap left by the frame in progress and words %0d to %0d, so no priming pass ran",
                             lane, r.bin, r.m, r.s1, r.peak, stale + 32, stale + 63, expected_sums(lane, first, first, stale + 32),
                             last - first, stale + 32, stale + 63));
      r = lane_bins[lane][best_missed];
      bench_fail($sformatf("lane %0d after the flush: bin %0d read with M %0d S1 %0d peak %0d; no frames of 256 new samples give the lane's %0d records, the closest (primed from word %0d after the disable) explains %0d and gives this one %s",
                           lane, r.bin, r.m, r.s1, r.peak, last - first, best, best_count, expected_sums(lane, first, best_missed, best)));
    end
    $display("[%0t] lane %0d: %0d records of two sweeps after the flush match frames of new samples, primed from word %0d after the disable",
             $time, lane, last - first, found);

    set_enable(lane, 0);
    await_flush_record(lane, lane_sweeps[lane].size(), "at the end", index);
    flush = lane_sweeps[lane][index];
    rd(LANE_FRAMES + 16'(4 * lane), frames);
    if (flush.frames != frames) bench_fail($sformatf("lane %0d: flush record frame count %0d, LANE_FRAMES %0d", lane, flush.frames, frames));
    traffic = 0;
    check_parked();
    finish($sformatf("reenable_prime: %0d records checked", chk.records));
  endtask

  initial begin wait (bench_ready); forever begin await_turn("reenable_prime"); test_reenable_prime(); end_test(); end end

  // ==========================================================================
  // idle_flush
  // ==========================================================================
  // Every disable ends in a flush record, also when nothing has been
  // accumulated since the last flush: after an enable without words, after
  // a priming pass alone, and after an enable and disable with no word
  // between them.

  // Exactly count words from the next rising edge of the lane clock
  task automatic send_words(input int lane, input int count);
    lane_fall(lane);
    lane_run[lane] = 1;
    repeat (count) lane_rise(lane);
    #(0.1);
    lane_run[lane] = 0;
  endtask

  // The next end-of-sweep record of the lane, with the next sweep number
  // and LANE_FRAMES as its frame count
  task automatic expect_flush_record(input int lane, input string when);
    logic [31:0]   frames;
    sweep_record_t r;
    int            sweeps;
    int            sweep;
    int            index;
    sweeps = lane_sweeps[lane].size();
    sweep = (sweeps == 0) ? 0 : lane_sweeps[lane][sweeps - 1].sweep + 1;
    set_enable(lane, 0);
    await_flush_record(lane, sweeps, when, index);
    r = lane_sweeps[lane][sweeps];
    rd(LANE_FRAMES + 16'(4 * lane), frames);
    if (index != sweeps || r.sweep != sweep || r.frames != frames)
      bench_fail($sformatf("lane %0d disabled %s: end-of-sweep record flush %0d sweep %0d frame count %0d, expected flush 1 sweep %0d frame count %0d (LANE_FRAMES)",
                           lane, when, r.flush, r.sweep, r.frames, sweep, frames));
  endtask

  localparam int IDLE_LANE = 2;

  task automatic test_idle_flush();
    int lane;
    lane = IDLE_LANE;
    watchdog_cycles = 150000;
    power_on_minimum();
    wr(INT_LEN, 4);
    fork
      tap_records();
    join_none
    traffic = 1;

    set_enable(lane, 1);
    cycles(200);
    expect_flush_record(lane, "after 200 core cycles without a word");

    set_enable(lane, 1);
    cycles(24);
    chk.lanes[lane].held = 0;
    lane_accept[lane] = 1;
    send_words(lane, 32);
    cycles(300);
    expect_flush_record(lane, "after the 32 words of one priming pass");

    set_enable(lane, 1);
    cycles(24);
    chk.lanes[lane].held = 0;
    send_words(lane, 64);
    cycles(300);
    expect_flush_record(lane, "after one frame");
    set_enable(lane, 1);
    expect_flush_record(lane, "with no word since its last flush");

    traffic = 0;
    check_counters(8'h01 << lane);
    check_parked();
    finish($sformatf("idle_flush: %0d flush records of lane %0d checked", lane_sweeps[lane].size(), lane));
  endtask

  initial begin wait (bench_ready); forever begin await_turn("idle_flush"); test_idle_flush(); end_test(); end end

  // ==========================================================================
  // flush_again
  // ==========================================================================
  // An idle lane is disabled, given a window write, and enabled and disabled
  // again. The window write is aimed at places around the end of the flush,
  // which moves the second disable across that end. The aims are counted
  // back from the flush record of a calibration trial. The register file
  // answers a window write only after the lane has made it, so the second
  // disable always follows the write.
  localparam int AGAIN_LANE   = 6;
  localparam int AGAIN_TRIALS = 10;
  localparam int FLUSH_PASS   = 128;
  localparam int WINDOW_BOUND = 160;
  localparam int AGAIN_QUIET  = 120;

  // Window write, in core cycles before the calibration trial's flush record
  localparam int AGAIN_AIM [AGAIN_TRIALS] = '{100, 80, 78, 76, 74, 72, 70, 46, 30, -100};

  // Decided outcomes
  localparam int SERVED = 0;
  localparam int EITHER = 1;
  localparam int AGAIN  = 2;

  int again_trials;
  int again_watched;
  int again_outcomes [3];
  int again_records [3];

  task automatic enable_taken(input int lane, input bit value, output realtime taken);
    logic [1:0] resp;
    realtime    answered;
    if (value) lane_mask = lane_mask | (8'h01 << lane);
    else begin
      lane_mask = lane_mask & ~(8'h01 << lane);
      chk.flushing[lane] = 1;
    end
    axil_write(LANE_ENABLE, 32'(lane_mask), 4'hF, resp, taken, answered);
    if (resp != OKAY) bench_fail($sformatf("LANE_ENABLE write 0x%02h answered %0d", lane_mask, resp));
  endtask

  task automatic window_in_flush(input int lane, input int index, input logic [15:0] value);
    logic [15:0] addr;
    logic [1:0]  resp;
    realtime     taken;
    realtime     answered;
    addr = WINDOW + 16'(lane * 16'h400 + index * 4);
    axil_write(addr, 32'(value), 4'hF, resp, taken, answered);
    if (resp != OKAY || cycles_between(taken, answered) > WINDOW_BOUND)
      bench_fail($sformatf("lane %0d window write w[%0d] = %0d in its flush answered %0d after %0d core cycles, expected OKAY within %0d",
                           lane, index, value, resp, cycles_between(taken, answered), WINDOW_BOUND));
    note_write(addr, 32'(value));
  endtask

  // The checker closes the flush at a flush record, and a second may follow
  task automatic reopen_flush(input int lane, input int sweeps, input int trial);
    int seen;
    seen = sweeps;
    while (again_watched == trial) begin
      @(posedge core_clk);
      if (lane_sweeps[lane].size() > seen) begin
        seen = lane_sweeps[lane].size();
        if (again_watched == trial) chk.flushing[lane] = 1;
      end
    end
  endtask

  // Two disables, with a window write offset core cycles after the first
  // between them, or none for a negative offset. Returns the time from the
  // first disable to its flush record.
  task automatic again_trial(input int lane, input int offset, output int latency);
    logic [31:0]   frames;
    logic [31:0]   status;
    realtime       first;
    realtime       second;
    realtime       unused;
    sweep_record_t r;
    string         write_text;
    string         when;
    int            trial;
    int            sweeps;
    int            sweep;
    int            count;
    int            polls;
    int            apart;
    int            outcome;
    trial = ++again_trials;
    again_watched = trial;
    sweeps = lane_sweeps[lane].size();
    sweep = (sweeps == 0) ? 0 : lane_sweeps[lane][sweeps - 1].sweep + 1;
    enable_taken(lane, 1, unused);
    enable_taken(lane, 0, first);
    fork
      reopen_flush(lane, sweeps, trial);
    join_none

    write_text = "no window write";
    if (offset >= 0) begin
      while ($realtime < first + offset * period_ns) @(posedge core_clk);
      window_in_flush(lane, trial, 16'(40000 + 997 * trial));
      write_text = $sformatf("window write %0d core cycles after the disable", offset);
    end
    enable_taken(lane, 1, unused);
    enable_taken(lane, 0, second);

    // Parked once its flushes are over, then the last record crosses the top
    cycles(16);
    polls = 0;
    do begin
      rd(STATUS, status);
      polls++;
      if (polls > 2000) bench_fail($sformatf("lane %0d never parks after its second disable", lane));
    end while (!status[8 + lane]);
    cycles(AGAIN_QUIET);
    again_watched = 0;
    chk.flushing[lane] = 0;

    // A disable within one flush pass of the first is seen before the item
    // is queued, and one after the record has left the port is seen after it
    count = lane_sweeps[lane].size() - sweeps;
    apart = cycles_between(first, second);
    if (count == 0)
      bench_fail($sformatf("lane %0d: no flush record after disables %0d core cycles apart, %s", lane, apart, write_text));
    latency = cycles_between(first, sweep_seen[lane][sweeps]);
    if (apart < FLUSH_PASS) begin
      outcome = SERVED;
      when = "within one flush pass";
    end else if (second > sweep_seen[lane][sweeps]) begin
      outcome = AGAIN;
      when = "after the first flush record";
    end else begin
      outcome = EITHER;
      when = "before the first flush record";
    end
    if ((outcome == SERVED && count != 1) || (outcome == AGAIN && count != 2) || count > 2)
      bench_fail($sformatf("lane %0d disabled twice %0d core cycles apart, %s, %s (%0d core cycles after the first): %0d flush records, expected %s",
                           lane, apart, write_text, when, latency, count,
                           (outcome == SERVED) ? "1" : (outcome == AGAIN) ? "2" : "1 or 2"));
    rd(LANE_FRAMES + 16'(4 * lane), frames);
    for (int i = 0; i < count; i++) begin
      r = lane_sweeps[lane][sweeps + i];
      if (!r.flush || r.sweep != sweep + i || r.frames != frames)
        bench_fail($sformatf("lane %0d flush record %0d of two disables %0d core cycles apart: flush %0d sweep %0d frame count %0d, expected flush 1 sweep %0d frame count %0d (LANE_FRAMES)",
                             lane, i + 1, apart, r.flush, r.sweep, r.frames, sweep + i, frames));
    end
    again_outcomes[outcome]++;
    if (count == 2) again_records[outcome]++;
    $display("[%0t] lane %0d: %s, second disable %0d core cycles after the first, %s: %0d flush records",
             $time, lane, write_text, apart, when, count);
  endtask

  task automatic test_flush_again();
    int lane;
    int latency;
    int unused;
    lane = AGAIN_LANE;
    watchdog_cycles = 60000;
    power_on_minimum();
    wr(INT_LEN, 4);
    every_bin_occupied();
    fork
      tap_records();
    join_none
    traffic = 1;
    again_trials = 0;
    again_watched = 0;
    again_outcomes = '{0, 0, 0};
    again_records = '{0, 0, 0};

    // Words arrive all along and are discarded
    lane_accept[lane] = 0;
    lane_run[lane] = 1;

    again_trial(lane, -1, unused);
    again_trial(lane, 0, latency);
    foreach (AGAIN_AIM[i]) again_trial(lane, latency - AGAIN_AIM[i], unused);
    if (again_outcomes[SERVED] == 0 || again_outcomes[AGAIN] == 0)
      bench_fail($sformatf("lane %0d stimulus: %0d second disables within a flush pass, %0d after the flush record",
                           lane, again_outcomes[SERVED], again_outcomes[AGAIN]));
    $display("[%0t] lane %0d: second disables within a flush pass %0d, before the flush record %0d (%0d of them flushed again), after it %0d",
             $time, lane, again_outcomes[SERVED], again_outcomes[EITHER], again_records[EITHER], again_outcomes[AGAIN]);

    // Frames after the flushes hold only new words and the written window
    lane_run[lane] = 0;
    cycles(100);
    enable_lanes(8'h01 << lane);
    wait_sweeps(8'h01 << lane, 1);
    disable_lanes(8'h01 << lane);
    traffic = 0;
    expect_read(LANE_DROPPED + 16'(4 * lane), 0, "LANE_DROPPED after words discarded in flushes");
    check_counters(8'h01 << lane);
    check_parked();
    finish($sformatf("flush_again: %0d trials of lane %0d, %0d window writes, %0d records checked",
                     again_trials, lane, window_writes[lane], chk.records));
  endtask

  initial begin wait (bench_ready); forever begin await_turn("flush_again"); test_flush_again(); end_test(); end end

  // ==========================================================================
  // dropped_irq
  // ==========================================================================
  // Lane 5's clock is overdriven to 1,900 ps with a word in every cycle, so
  // that its FIFO refuses words all along: the lane takes at most one word
  // every 4 core cycles. Clearing IRQ_STATUS bit 1 must let the next lost
  // word set it again, before and after LANE_DROPPED saturates.
  localparam int OVERDRIVE_LANE = 5;
  localparam int OVERDRIVE_PS   = 1900;
  localparam int LOST_WAIT      = 2000;

  task automatic lost_word_again(input int lane, input string when);
    logic [31:0] status;
    logic [31:0] dropped;
    longint      start;
    longint      words;
    longint      lost;
    wr(IRQ_STATUS, 32'h2);
    start = core_cycle;
    words = lane_words[lane];
    do rd(IRQ_STATUS, status);
    while (!(status[1] && irq) && core_cycle - start < LOST_WAIT);
    if (!status[1] || !irq) begin
      rd(LANE_DROPPED + 16'(4 * lane), dropped);

      // Words offered, less the most that the lane can take and its FIFO hold
      lost = (lane_words[lane] - words) - (core_cycle - start) / 4 - 1 - 32;
      bench_fail($sformatf("IRQ_STATUS 0x%08h, irq %b for %0d core cycles after bit 1 was cleared %s (LANE_DROPPED %0d reads %0d), while lane %0d lost at least %0d words: expected bit 1 set again by the next lost word",
                           status, irq, core_cycle - start, when, lane, dropped, lane, lost));
    end
    $display("[%0t] lane %0d: IRQ_STATUS bit 1 set again %0d core cycles after it was cleared %s", $time, lane,
             core_cycle - start, when);
  endtask

  task automatic test_dropped_irq();
    logic [31:0] dropped;
    logic [31:0] status;
    int          polls;
    int          lane;
    lane = OVERDRIVE_LANE;
    watchdog_cycles = 100000;
    power_on_minimum();
    wr(INT_LEN, 4);
    wr(IRQ_ENABLE, 32'h2);
    chk.track[lane] = UNCHECKED;
    traffic = 1;
    set_enable(lane, 1);
    cycles(24);
    lane_period[lane] = OVERDRIVE_PS;
    lane_accept[lane] = 0;
    lane_run[lane] = 1;

    // Below saturation
    polls = 0;
    do begin
      rd(LANE_DROPPED + 16'(4 * lane), dropped);
      polls++;
      if (polls > 2000) bench_fail($sformatf("lane %0d stimulus: LANE_DROPPED %0d after %0d reads", lane, dropped, polls));
    end while (dropped < 20);
    if (dropped > 199) bench_fail($sformatf("lane %0d stimulus: LANE_DROPPED %0d at its first reading of 20 or more", lane, dropped));
    lost_word_again(lane, $sformatf("at LANE_DROPPED %0d", dropped));

    // Saturated
    polls = 0;
    do begin
      rd(LANE_DROPPED + 16'(4 * lane), dropped);
      polls++;
      if (polls > 2000) bench_fail($sformatf("lane %0d: LANE_DROPPED %0d after %0d reads of a lane losing words", lane, dropped, polls));
    end while (dropped != 255);
    lost_word_again(lane, "with LANE_DROPPED saturated at 255");
    expect_read(LANE_DROPPED + 16'(4 * lane), 255, "LANE_DROPPED after saturation");

    // A lane reset returns the count to zero and loses no word
    lane_run[lane] = 0;
    lane_period[lane] = LANE_PERIOD_PS;
    repeat (40) lane_fall(lane);
    wr(IRQ_STATUS, 32'h2);
    rd(IRQ_STATUS, status);
    if (status[1]) bench_fail($sformatf("IRQ_STATUS 0x%08h with the words of lane %0d stopped", status, lane));
    lane_rst_n[lane] = 1'b0;
    lane_release_minimum(lane);
    repeat (10) lane_fall(lane);
    expect_read(LANE_DROPPED + 16'(4 * lane), 0, "LANE_DROPPED after the lane reset");
    rd(IRQ_STATUS, status);
    if (status[1] || irq)
      bench_fail($sformatf("IRQ_STATUS 0x%08h, irq %b after the reset of lane %0d, which loses no word", status, irq, lane));
    traffic = 0;
    finish($sformatf("dropped_irq: lost-word interrupt of lane %0d seen before and after saturation", lane));
  endtask

  initial begin wait (bench_ready); forever begin await_turn("dropped_irq"); test_dropped_irq(); end_test(); end end
