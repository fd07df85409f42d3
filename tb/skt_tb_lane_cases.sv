// ----------------------------------------------------------------------------
// skt_tb_lane_cases.sv : lane power saturation case of skt_tb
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
