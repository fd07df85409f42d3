// ----------------------------------------------------------------------------
// skt_tb_pkg.sv : testbench reference model and record bookkeeping
// ----------------------------------------------------------------------------
package skt_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Types and constants
  // ==========================================================================
  typedef logic [127:0] word_t;
  typedef logic [127:0] wide_t;

  localparam int           BINS      = 256;
  localparam int           LANES     = 8;
  localparam int unsigned  P_MAX     = 32'h00FF_FFFF;
  localparam int unsigned  MEAN_MAX  = 32'h03FF_FFFF;
  localparam int unsigned  NO_LIMIT  = 32'h0000_FFFF;

  typedef struct {
    int unsigned kurt_lo;
    int unsigned kurt_hi;
    int unsigned power_thr;
    int unsigned limit_shift;
    int unsigned floor_step;
    int unsigned int_len;
  } cfg_t;

  // Registers read at the decision stages, in this order
  localparam int           THRESHOLDS = 6;

  // Reset values of the decision thresholds
  localparam int unsigned  KURT_LO_RESET     = 32'h170A;
  localparam int unsigned  KURT_HI_RESET     = 32'hB000;
  localparam int unsigned  POWER_THR_RESET   = 32'h2000;
  localparam int unsigned  LIMIT_SHIFT_RESET = 8;
  localparam int unsigned  FLOOR_STEP_RESET  = 6;
  localparam int unsigned  INT_LEN_RESET     = 64;

  typedef struct {
    bit          seeded;
    int unsigned floor;
    int unsigned duty;
  } entry_t;

  typedef struct {
    bit          occupied;
    bit          over_limit;
    bit          partial;
    bit          kurt_ok;
    bit          over_floor;
    entry_t      entry;
  } decision_t;

  typedef struct {
    int unsigned lane;
    int unsigned bin;
    bit          occupied;
    bit          over_limit;
    bit          partial;
    bit          kurt_ok;
    bit          over_floor;
    int unsigned m;
    int unsigned duty;
    int unsigned peak;
    longint unsigned s1;
    int unsigned floor;
    bit          seeded;
  } bin_record_t;

  typedef struct {
    int unsigned lane;
    bit          flush;
    int unsigned sweep;
    int unsigned dropped;
    int unsigned frames;
  } sweep_record_t;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  bit failed = 0;

  function automatic void bench_fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("[%0t] BENCH FAIL %s", $time, reason);
      $fatal(1, "BENCH FAIL %s", reason);
    end
  endfunction

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================
  // Own generator so that every simulator draws the same stimulus.
  class rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction
  endclass

  // ==========================================================================
  // Arithmetic of the specification, section 2
  // ==========================================================================
  int twiddle_re[128];
  int twiddle_im[128];
  int unsigned recip[128];
  bit tables_ready = 0;

  function automatic int round_half_away(real x);
    if (x >= 0.0) return $rtoi($floor(x + 0.5));
    return -$rtoi($floor(-x + 0.5));
  endfunction

  function automatic void make_tables();
    real pi;
    real angle;
    longint unsigned denominator;
    pi = 3.14159265358979323846;
    for (int m = 0; m < 128; m++) begin
      angle = 2.0 * pi * real'(m) / 256.0;
      twiddle_re[m] = round_half_away(16384.0 * $cos(angle));
      twiddle_im[m] = round_half_away(-16384.0 * $sin(angle));
    end

    // T[i] = round(2^24 / (128.5 + i)) = round(2^25 / (257 + 2i)), never a tie
    for (int i = 0; i < 128; i++) begin
      denominator = 257 + 2 * i;
      recip[i] = int'(((64'd1 << 26) + denominator) / (2 * denominator));
    end
    tables_ready = 1;
  endfunction

  function automatic int bitrev8(int index);
    int result;
    result = 0;
    for (int i = 0; i < 8; i++) result |= ((index >> i) & 1) << (7 - i);
    return result;
  endfunction

  function automatic longint signed window_component(longint signed x, int unsigned w);
    longint signed product;
    product = x * longint'(w);
    return (product + 32768) >>> 16;
  endfunction

  // 256-point DIF transform of one frame, returns P of every bin
  function automatic void frame_power(input word_t words[64], input int unsigned window[256],
                                      input int unsigned power_shift, output int unsigned power[256]);
    longint signed zr[256];
    longint signed zi[256];
    longint signed ur, ui, vr, vi, dr, di, wr, wi;
    longint unsigned full;
    int length;
    int half;
    int m;
    if (!tables_ready) make_tables();

    // Samples and window
    for (int n = 0; n < 256; n++) begin
      logic [31:0] sample;
      sample = words[n / 4][32 * (n % 4) +: 32];
      zr[n] = window_component(longint'($signed(sample[15:0])), window[n]);
      zi[n] = window_component(longint'($signed(sample[31:16])), window[n]);
    end

    // Stages
    for (int s = 1; s <= 8; s++) begin
      length = 256 >> (s - 1);
      half = length / 2;
      for (int base = 0; base < 256; base += length) begin
        for (int k = 0; k < half; k++) begin
          ur = zr[base + k];
          ui = zi[base + k];
          vr = zr[base + k + half];
          vi = zi[base + k + half];
          zr[base + k] = ur + vr;
          zi[base + k] = ui + vi;
          dr = ur - vr;
          di = ui - vi;
          m = k << (s - 1);
          wr = twiddle_re[m];
          wi = twiddle_im[m];
          zr[base + k + half] = (dr * wr - di * wi + 8192) >>> 14;
          zi[base + k + half] = (dr * wi + di * wr + 8192) >>> 14;
        end
      end
    end

    // Power
    for (int b = 0; b < 256; b++) begin
      int position;
      position = bitrev8(b);
      full = longint'(zr[position] * zr[position] + zi[position] * zi[position]);
      full = full >> power_shift;
      power[b] = (full > P_MAX) ? P_MAX : int'(full);
    end
  endfunction

  function automatic int unsigned mean_power(longint unsigned s1, int unsigned m);
    int e;
    int unsigned n;
    int unsigned index;
    wide_t product;
    if (!tables_ready) make_tables();
    e = 0;
    for (int i = 10; i >= 0; i--) begin
      if ((m >> i) & 1) begin
        e = i;
        break;
      end
    end
    n = m << (10 - e);
    index = (n >> 3) & 127;
    product = wide_t'(s1) * wide_t'(recip[index]);
    product = product >> (15 + e);
    return (product > MEAN_MAX) ? MEAN_MAX : int'(product);
  endfunction

  // Number of bits of a value, 0 for 0
  function automatic int bit_length(wide_t value);
    int length;
    length = 0;
    for (int b = 0; b < 128; b++) begin
      if (value[b]) length = b + 1;
    end
    return length;
  endfunction

  // Decision of one lane-bin, section 2.7
  function automatic decision_t decide(longint unsigned s1, longint unsigned s2, int unsigned m,
                                       bit flush, entry_t entry, int unsigned limit, cfg_t cfg);
    decision_t result;
    wide_t ws1, ws2, wm, s1n, s2n, a, d, an, dn, left;
    longint signed left_terms, right, right_lo, right_hi;
    int k, j;
    bit noise;
    int unsigned mean;
    longint signed difference;
    ws1 = s1;
    ws2 = s2;
    wm = m;
    result.partial = flush || (m < 2) || (2 * m < cfg.int_len);
    k = bit_length(ws1) - 24;
    if (k < 0) k = 0;
    s1n = ws1 >> k;
    s2n = ws2 >> (2 * k);
    a = s1n * s1n;
    d = (wm * s2n > a) ? wm * s2n - a : 0;
    j = bit_length(a) - 30;
    if (j < 0) j = 0;
    an = a >> j;
    dn = d >> j;
    if (dn > 128'hFFFF_FFFF) dn = 128'hFFFF_FFFF;
    left = (wm + 1) * dn * 16384;

    // M - 1 is taken signed, so that M = 0 follows the formula too
    left_terms = longint'(left[62:0]);
    right = (longint'(m) - 1) * longint'(an[62:0]);
    right_lo = longint'(cfg.kurt_lo) * right;
    right_hi = longint'(cfg.kurt_hi) * right;
    result.kurt_ok = (left_terms >= right_lo) && (left_terms <= right_hi);
    result.over_floor = entry.seeded &&
                        (ws1 * 16384 > wm * wide_t'(entry.floor) * wide_t'(cfg.power_thr));
    result.over_limit = (limit != NO_LIMIT) &&
                        (ws1 > wm * (wide_t'(limit) << cfg.limit_shift));
    result.occupied = !result.partial && (!result.kurt_ok || result.over_floor);
    noise = !result.partial && result.kurt_ok && !result.over_floor && (s1 != 0);
    result.entry = entry;
    if (noise) begin
      mean = mean_power(s1, m);
      if (!entry.seeded) begin
        result.entry.seeded = 1;
        result.entry.floor = mean;
      end else begin
        difference = longint'(mean) - longint'(entry.floor);
        result.entry.floor = int'(longint'(entry.floor) + (difference >>> cfg.floor_step));
      end
    end else if (result.occupied) begin
      result.entry.duty = (entry.duty >= 4095) ? 4095 : entry.duty + 1;
    end
    return result;
  endfunction

  // ==========================================================================
  // Record fields, section 4.3 of the specification
  // ==========================================================================
  function automatic bin_record_t unpack_bin(logic [63:0] beat0, logic [63:0] beat1);
    bin_record_t r;
    r.lane       = beat0[59:57];
    r.bin        = beat0[56:49];
    r.occupied   = beat0[48];
    r.over_limit = beat0[47];
    r.partial    = beat0[46];
    r.kurt_ok    = beat0[45];
    r.over_floor = beat0[44];
    r.m          = beat0[43:33];
    r.duty       = beat0[32:21];
    r.peak       = beat0[20:3];
    r.s1         = beat1[63:29];
    r.floor      = beat1[28:3];
    r.seeded     = beat1[2];
    return r;
  endfunction

  function automatic sweep_record_t unpack_sweep(logic [63:0] beat0, logic [63:0] beat1);
    sweep_record_t r;
    r.lane    = beat0[59:57];
    r.flush   = beat0[56];
    r.sweep   = beat0[55:40];
    r.dropped = beat0[39:24];
    r.frames  = beat1[63:32];
    return r;
  endfunction

  function automatic string threshold_name(int field);
    case (field)
      0:       return "KURT_LO";
      1:       return "KURT_HI";
      2:       return "POWER_THR";
      3:       return "LIMIT_SHIFT";
      4:       return "FLOOR_STEP";
      default: return "INT_LEN";
    endcase
  endfunction

  function automatic cfg_t with_threshold(cfg_t c, int field, int unsigned value);
    case (field)
      0:       c.kurt_lo = value;
      1:       c.kurt_hi = value;
      2:       c.power_thr = value;
      3:       c.limit_shift = value;
      4:       c.floor_step = value;
      default: c.int_len = value;
    endcase
    return c;
  endfunction

  function automatic string entry_text(entry_t e);
    return $sformatf("seeded %0d floor %0d duty %0d", e.seeded, e.floor, e.duty);
  endfunction

  // ==========================================================================
  // Lane model: framing of the sample stream and power of each frame
  // ==========================================================================
  class lane_model;
    int              lane;
    int unsigned     window[256];
    int unsigned     power_shift;
    word_t           pending[$];
    int unsigned     power[$];
    int              frames;
    longint unsigned words;
    int              gap_cycles;
    int              discard;
    int              gaps;

    // after its flush the lane takes no words until the bench starts it
    bit              held;

    // every word presented while recording, whether the model takes it or not
    bit              recording;
    word_t           recorded[$];

    // a coefficient that a reset may have kept from being written: frames
    // from open_first on are computed with both values until a record
    // tells them apart
    bit              window_open;
    int              open_index;
    int unsigned     open_value;
    int              open_first;
    int unsigned     power_alt[$];

    function new(int index);
      lane = index;
      power_shift = 16;
      words = 0;
      gaps = 0;
      window_open = 0;
      recording = 0;
      reset();
    endfunction

    function void reset();
      for (int n = 0; n < 256; n++) window[n] = 65535;
      abandon();
      power.delete();
      power_alt.delete();
      window_open = 0;
      held = 0;
      frames = 0;
    endfunction

    function void open_coefficient(int index, int unsigned other);
      if (window_open) bench_fail($sformatf("lane %0d stimulus: two open window coefficients", lane));
      window_open = 1;
      open_index = index;
      open_value = other;
      open_first = frames;
      power_alt.delete();
    endfunction

    // A record over frames computed with both values tells them apart
    function bit other_matches(int first, int count, int bin, longint unsigned s1_record, int unsigned peak_record);
      longint unsigned s1;
      int unsigned peak;
      longint unsigned value;
      if (!window_open || first < open_first || first + count > frames) return 0;
      s1 = 0;
      peak = 0;
      for (int f = first; f < first + count; f++) begin
        value = power_alt[(f - open_first) * 256 + bin];
        s1 += value;
        if ((value >> 6) > peak) peak = int'(value >> 6);
      end
      return s1 == s1_record && peak == peak_record;
    endfunction

    function void close_coefficient(bit written);
      if (written) begin
        for (int i = 0; i < power_alt.size(); i++) power[open_first * 256 + i] = power_alt[i];
        window[open_index] = open_value;
      end
      window_open = 0;
      power_alt.delete();
    endfunction

    // A reset, a disable or a word the lane ignores ends the sequence, so the
    // next word primes
    function void abandon();
      pending.delete();
      gap_cycles = 0;
      discard = 0;
    endfunction

    // Lane cycle with lane_valid low
    function void gap();
      if (pending.size() > 0 || discard > 0) gap_cycles++;
    endfunction

    // Words of the pass that met a gap, up to its 32nd, are discarded. The
    // bench keeps a gap short enough (two lane cycles) that the FIFO never
    // runs dry behind it, or long enough that a pass already running finds
    // the FIFO empty and stops at the gap word.
    function bit gap_word();
      int position;
      position = pending.size() % 32;
      if (position == 0) return 0;
      if (gap_cycles <= 2 || (gap_cycles >= 24 && position <= 10)) begin
        discard = 32 - position;
        return 1;
      end
      if (gap_cycles >= 24 && position >= 22) return 0;
      bench_fail($sformatf("lane %0d stimulus: a gap of %0d lane cycles before word %0d of a pass leaves the framing open",
                           lane, gap_cycles, position));
      return 0;
    endfunction

    function void push_word(word_t w);
      word_t block[64];
      int unsigned p[256];
      if (recording) recorded.push_back(w);
      if (held) return;
      words++;
      if (discard > 0) begin
        if (gap_cycles > 0)
          bench_fail($sformatf("lane %0d stimulus: a gap among the words that an abandoned pass discards", lane));
        discard--;
        return;
      end
      if (gap_cycles > 0) begin
        gaps++;
        if (gap_word()) begin
          pending.delete();
          gap_cycles = 0;
          discard--;
          return;
        end
        pending.delete();
        gap_cycles = 0;
      end
      pending.push_back(w);
      if (pending.size() == 64) begin
        for (int j = 0; j < 64; j++) block[j] = pending[j];
        frame_power(block, window, power_shift, p);
        for (int b = 0; b < 256; b++) power.push_back(p[b]);
        if (window_open) begin
          int unsigned other [256];
          other = window;
          other[open_index] = open_value;
          frame_power(block, other, power_shift, p);
          for (int b = 0; b < 256; b++) power_alt.push_back(p[b]);
        end
        frames++;
        for (int j = 0; j < 32; j++) void'(pending.pop_front());
      end
    endfunction

    // Keep the first count frames, the rest were never accumulated
    function void truncate(int count);
      if (count > frames) bench_fail($sformatf("lane %0d counts %0d frames, only %0d were sent",
                                               lane, count, frames));
      while (frames > count) begin
        for (int b = 0; b < 256; b++) void'(power.pop_back());
        if (window_open && frames > open_first)
          for (int b = 0; b < 256; b++) void'(power_alt.pop_back());
        frames--;
      end
    endfunction

    function int unsigned p(int frame, int bin);
      return power[frame * 256 + bin];
    endfunction

    function void sums(int first, int count, int bin, output longint unsigned s1,
                       output longint unsigned s2, output int unsigned peak);
      longint unsigned value;
      s1 = 0;
      s2 = 0;
      peak = 0;
      for (int f = first; f < first + count; f++) begin
        value = power[f * 256 + bin];
        s1 += value;
        s2 += value * value;
        if ((value >> 6) > peak) peak = int'(value >> 6);
      end
    endfunction
  endclass

  // ==========================================================================
  // Threshold windows
  // ==========================================================================
  // The values of one threshold that a record may have been judged with,
  // oldest first, the last in force. An earlier value is refused once the
  // record count passes its entry in refused_after.
  class threshold_window;
    localparam longint UNSETTLED = 64'h7FFF_FFFF_FFFF_FFFF;

    int unsigned values[$];
    longint      refused_after[$];

    function new(int unsigned value);
      values.push_back(value);
    endfunction

    function int count();
      return values.size();
    endfunction

    function int unsigned value(int place);
      return values[place];
    endfunction

    function void add(int unsigned next);
      if (next == values[values.size() - 1]) return;
      values.push_back(next);
      refused_after.push_back(UNSETTLED);
    endfunction

    function void settle(longint last_record);
      foreach (refused_after[i]) if (refused_after[i] == UNSETTLED) refused_after[i] = last_record;
    endfunction

    function void drop_oldest();
      void'(values.pop_front());
      void'(refused_after.pop_front());
    endfunction

    function void expire(longint record);
      while (values.size() > 1 && refused_after[0] < record) drop_oldest();
    endfunction

    function void drop_settled();
      while (values.size() > 1 && refused_after[0] != UNSETTLED) drop_oldest();
    endfunction

    function string text();
      text = "";
      foreach (values[i]) text = {text, $sformatf(" 0x%0h", values[i])};
    endfunction
  endclass

  // ==========================================================================
  // Record checker
  // ==========================================================================
  // STRICT: every lane-bin recorded in every sweep; LOSSY: records may be
  // dropped; LOOSE: records may be missing, so their frames are searched;
  // UNCHECKED: the frames the lane took are unknown, only fields are checked
  typedef enum int { STRICT, LOSSY, LOOSE, UNCHECKED } track_t;

  class record_checker;
    lane_model       lanes[8];
    cfg_t            cfg;

    threshold_window windows[THRESHOLDS];

    // floor entries and limits as the bench expects them
    entry_t          mirror[2048];
    bit              known[2048];
    entry_t          written[2048];
    bit              write_pending[2048];
    int unsigned     limit[2048];
    int unsigned     limit_new[2048];
    bit              limit_pending[2048];
    entry_t          history[int][$];

    // floor memory restarted by POWER_SHIFT writes in traffic: the record
    // count at which each restart was seen done, how many of them the
    // records so far follow, and how many each entry's mirror has taken
    longint          restart_horizons[$];
    int              restarts_done;
    int              restarts_taken[2048];

    // per lane-bin and per lane tracking
    int              next_start[2048];
    track_t          track[8];
    bit              flushing[8];
    bit              accounting[8];
    bit              seen[2048];
    int              sweep_bins[8];
    int              sweep_partial[8];
    int              sweep_end[8];
    int              next_sweep[8];
    int              normal_eos[8];
    int              flush_eos[8];
    int              eos_total[8];
    int              records_to_normal[8];
    int              records_since_normal[8];
    int              bin_records[8];
    int              skipped[8];
    int              last_bin[8];
    int              order[8][$];
    int              previous_order[8][$];
    realtime         order_time[8][$];
    realtime         previous_order_time[8][$];
    int              bin_count[2048];
    int              seeded_count[2048];

    // flags per sweep, arrival of each lane-bin's last record, and records
    // near the kurtosis thresholds or partial for their M
    int              sweep_occupied[8];
    int              sweep_over_floor[8];
    int              sweep_kurt_flags[8];
    int              occupied_by_sweep[8][$];
    int              over_floor_by_sweep[8][$];
    int              kurt_flags_by_sweep[8][$];
    int              order_m[8][$];
    realtime         record_time[2048];
    bit              record_written[2048];
    int              near_lo;
    int              near_hi;
    int              short_partial;
    int              short_judged;

    longint unsigned dropped_fields;
    int              kurt_true;
    int              kurt_false;
    int              records;
    bit              quiet;

    function new();
      for (int l = 0; l < 8; l++) lanes[l] = new(l);
      cfg.kurt_lo = KURT_LO_RESET;
      cfg.kurt_hi = KURT_HI_RESET;
      cfg.power_thr = POWER_THR_RESET;
      cfg.limit_shift = LIMIT_SHIFT_RESET;
      cfg.floor_step = FLOOR_STEP_RESET;
      cfg.int_len = INT_LEN_RESET;
      for (int f = 0; f < THRESHOLDS; f++) windows[f] = new(threshold(f));
      for (int l = 0; l < 8; l++) begin
        track[l] = STRICT;
        normal_eos[l] = 0;
        flush_eos[l] = 0;
        eos_total[l] = 0;
        records_to_normal[l] = 0;
        records_since_normal[l] = 0;
        bin_records[l] = 0;
        skipped[l] = 0;
        last_bin[l] = 0;
      end
      for (int i = 0; i < 2048; i++) begin
        bin_count[i] = 0;
        seeded_count[i] = 0;
      end
      dropped_fields = 0;
      kurt_true = 0;
      kurt_false = 0;
      records = 0;
      quiet = 0;
      near_lo = 0;
      near_hi = 0;
      short_partial = 0;
      short_judged = 0;
      for (int i = 0; i < 2048; i++) begin
        record_time[i] = 0.0;
        record_written[i] = 0;
      end
      core_reset();
    endfunction

    function int unsigned threshold(int field);
      case (field)
        0:       return cfg.kurt_lo;
        1:       return cfg.kurt_hi;
        2:       return cfg.power_thr;
        3:       return cfg.limit_shift;
        4:       return cfg.floor_step;
        default: return cfg.int_len;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Threshold changes against the decision pipeline
    // ------------------------------------------------------------------------
    // A change is announced before its write is issued, because a record
    // judged with the new value can leave before the write response. The
    // earlier value stays admissible until the change is settled, at the
    // write response or the release of axi_rst_n, and for DECIDED_AHEAD
    // records after that.
    //
    // Records decided before the change are at most the 256 that the record
    // queue holds and the 16 lane-bins that the arbiter takes, one every
    // second core cycle, in the 32 core cycles of the decision stages. The
    // count is used as the simpler sound bound. Closing the window at the
    // first lane-bin taken after the change would need the time at which
    // every readout left its lane.
    localparam longint DECIDED_AHEAD = 256 + 16;

    function void change(int field, int unsigned value);
      windows[field].add(value);
      cfg = with_threshold(cfg, field, value);
    endfunction

    // The announced values of a field are in force in the design
    function void settle(int field);
      windows[field].settle(longint'(records) + DECIDED_AHEAD);
    endfunction

    function void expire();
      for (int f = 0; f < THRESHOLDS; f++) windows[f].expire(longint'(records));
    endfunction

    // Records decided before a core reset are lost, so its settled earlier
    // values go. A write that has not been answered may still land after it.
    function void drop_settled();
      for (int f = 0; f < THRESHOLDS; f++) windows[f].drop_settled();
    endfunction

    function string thresholds_tried();
      string text;
      text = "";
      for (int f = 0; f < THRESHOLDS; f++) text = {text, (f == 0) ? " " : ", ", threshold_name(f), windows[f].text()};
      return text;
    endfunction

    // Everything that a core reset clears
    function void core_reset();
      for (int i = 0; i < 2048; i++) begin
        mirror[i].seeded = 0;
        mirror[i].floor = 0;
        mirror[i].duty = 0;
        known[i] = 1;
        write_pending[i] = 0;
        limit[i] = NO_LIMIT;
        limit_pending[i] = 0;
        next_start[i] = 0;
        seen[i] = 0;
        restarts_taken[i] = 0;
      end
      restart_horizons.delete();
      restarts_done = 0;
      history.delete();
      drop_settled();
      for (int l = 0; l < 8; l++) begin
        lanes[l].reset();
        flushing[l] = 0;
        accounting[l] = 0;
        sweep_bins[l] = 0;
        sweep_partial[l] = 0;
        sweep_end[l] = 0;
        next_sweep[l] = 0;
        order[l].delete();
        order_time[l].delete();
        sweep_occupied[l] = 0;
        sweep_over_floor[l] = 0;
        sweep_kurt_flags[l] = 0;
        order_m[l].delete();
      end
    endfunction

    function void set_limit(int index, int unsigned value, bit in_flight);
      if (in_flight) begin
        limit_new[index] = value;
        limit_pending[index] = 1;
      end else begin
        limit[index] = value;
        limit_pending[index] = 0;
      end
    endfunction

    // A POWER_SHIFT write returns every floor entry to unseeded. In traffic,
    // the lane-bins taken before it are written back before the pass, and
    // none is taken during the pass of 2048 cycles, in which the record
    // queue empties. So every record that leaves before the pass is seen to
    // end was judged on the earlier entry, and every later one is the first
    // since the restart for its lane-bin or follows such a record. Writes
    // in quick succession give one restart each, and a lane-bin whose last
    // record came before several of them takes them all at once.
    function void floor_restart(bit in_traffic);
      entry_t blank;
      blank = '{seeded: 0, floor: 0, duty: 0};
      foreach (history[i]) history[i].push_back(blank);
      if (in_traffic) return;
      for (int i = 0; i < 2048; i++) begin
        mirror[i] = blank;
        known[i] = 1;
        write_pending[i] = 0;
        restarts_taken[i] = restart_horizons.size();
      end
    endfunction

    function void floor_restart_done();
      restart_horizons.push_back(longint'(records));
    endfunction

    // Start keeping the states of an entry, for reads taken during traffic
    function void watch(int index);
      if (!history.exists(index)) history[index].push_back(mirror[index]);
    endfunction

    function void floor_written(int index, entry_t value);
      written[index] = value;
      write_pending[index] = 1;
      history[index].push_back(value);
    endfunction

    // Entry that a read-back at the end of traffic must show
    function entry_t final_entry(int index);
      return write_pending[index] ? written[index] : mirror[index];
    endfunction

    function bit in_history(int index, entry_t value);
      entry_t states [$];
      if (!history.exists(index)) return (value == mirror[index]);
      states = history[index];
      foreach (states[i]) if (states[i] == value) return 1;
      return 0;
    endfunction

    function bit decision_matches(decision_t d, bin_record_t r);
      return d.occupied == r.occupied && d.over_limit == r.over_limit && d.partial == r.partial &&
             d.kurt_ok == r.kurt_ok && d.over_floor == r.over_floor &&
             d.entry.seeded == r.seeded && d.entry.floor == r.floor && d.entry.duty == r.duty;
    endfunction

    function string record_text(bin_record_t r);
      return $sformatf("lane %0d bin %0d M %0d S1 %0d peak %0d occ %0d lim %0d part %0d kok %0d ovf %0d seeded %0d floor %0d duty %0d",
                       r.lane, r.bin, r.m, r.s1, r.peak, r.occupied, r.over_limit, r.partial,
                       r.kurt_ok, r.over_floor, r.seeded, r.floor, r.duty);
    endfunction

    function void on_record(logic [63:0] beat0, logic [63:0] beat1);
      records++;
      case (beat0[63:60])
        4'd1: check_bin(unpack_bin(beat0, beat1), beat0, beat1);
        4'd2: check_sweep(unpack_sweep(beat0, beat1), beat0, beat1);
        default: bench_fail($sformatf("record type %0d (beats %h %h)", beat0[63:60], beat0, beat1));
      endcase
    endfunction

    // The frames from start whose sums a record holds, for a failure
    // message: a count that wrapped shows as a longer span
    function string span_text(lane_model lm, int start, bin_record_t r);
      longint unsigned total;
      int unsigned     highest;
      total = 0;
      highest = 0;
      for (int f = start; f < lm.frames && total < r.s1; f++) begin
        total += lm.p(f, r.bin);
        if ((lm.p(f, r.bin) >> 6) > highest) highest = lm.p(f, r.bin) >> 6;
        if (total == r.s1 && highest == r.peak)
          return $sformatf("; the record holds the sums of frames %0d to %0d, M %0d", start, f, f - start + 1);
      end
      return "";
    endfunction

    function void check_bin(bin_record_t r, logic [63:0] beat0, logic [63:0] beat1);
      int index;
      int start;
      int first;
      bit found;
      bit shifted;
      longint unsigned s1, s2;
      int unsigned peak;
      lane_model lm;
      entry_t bases[$];
      int unsigned limits[$];
      bit flush;
      decision_t d;
      bit matched;
      bit took_written;
      bit took_limit;
      int base_kind[$];
      int combinations;
      int lowest [THRESHOLDS];

      index = r.lane * 256 + r.bin;
      lm = lanes[r.lane];
      if (beat0[2:0] != 0 || beat1[1:0] != 0) bench_fail($sformatf("reserved record bits set: %h %h", beat0, beat1));
      if (r.m == 0) bench_fail($sformatf("record with M = 0: %s%s", record_text(r),
                                         (track[r.lane] == UNCHECKED) ? "" : span_text(lm, next_start[index], r)));
      bin_records[r.lane]++;
      records_since_normal[r.lane]++;
      if (track[r.lane] == UNCHECKED) begin
        if (r.occupied && r.partial) bench_fail($sformatf("partial record flagged occupied: %s", record_text(r)));
        known[index] = 0;
        sweep_bins[r.lane]++;
        return;
      end

      // Frames the record covers
      start = next_start[index];
      found = 0;
      shifted = 0;
      first = start;
      if (start + int'(r.m) <= lm.frames) begin
        lm.sums(start, r.m, r.bin, s1, s2, peak);
        found = (s1 == r.s1) && (peak == r.peak);
        if (lm.window_open && start >= lm.open_first) begin
          bit other;
          other = lm.other_matches(start, r.m, r.bin, r.s1, r.peak);
          if (!found && other) begin
            if (!quiet) $display("[%0t] lane %0d holds the other value of coefficient %0d", $time, r.lane, lm.open_index);
            lm.close_coefficient(1);
            lm.sums(start, r.m, r.bin, s1, s2, peak);
            found = 1;
          end else if (found && !other) begin
            lm.close_coefficient(0);
          end
        end
      end
      // On a lane that records every judged lane-bin, a readout can be
      // missing only if it was partial for its M, shorter than INT_LEN/2
      if (!found) begin
        int reach;
        reach = lm.frames;
        if (track[r.lane] == STRICT) begin
          int longest;
          longest = 0;
          for (int k = 0; k < windows[5].count(); k++)
            if (int'(windows[5].value(k)) > longest) longest = windows[5].value(k);
          reach = start + longest - 1 + int'(r.m);
          if (reach > lm.frames) reach = lm.frames;
        end
        for (int f = start + 1; f + int'(r.m) <= reach && !found; f++) begin
          lm.sums(f, r.m, r.bin, s1, s2, peak);
          if (s1 == r.s1 && peak == r.peak) begin
            found = 1;
            shifted = 1;
            first = f;
          end
        end
      end
      if (!found) begin
        if (start + int'(r.m) <= lm.frames) lm.sums(start, r.m, r.bin, s1, s2, peak);
        else begin
          s1 = 0;
          peak = 0;
        end
        bench_fail($sformatf("sums: %s, expected frames %0d to %0d of %0d: S1 %0d peak %0d%s",
                             record_text(r), start, start + int'(r.m) - 1, lm.frames, s1, peak,
                             span_text(lm, start, r)));
      end
      if (shifted) begin
        skipped[r.lane]++;
        if (!quiet && skipped[r.lane] <= 4)
          $display("[%0t] lane %0d bin %0d record covers frames %0d to %0d, expected from %0d",
                   $time, r.lane, r.bin, first, first + int'(r.m) - 1, start);
      end
      last_bin[r.lane] = r.bin;
      order[r.lane].push_back(r.bin);
      order_time[r.lane].push_back($realtime);
      if (!r.partial) begin
        if (r.kurt_ok) kurt_true++;
        else kurt_false++;
      end
      bin_count[index]++;
      if (r.seeded) seeded_count[index]++;

      // Decision against every admissible floor entry and limit
      flush = flushing[r.lane] ? r.partial : 0;
      while (restarts_done < restart_horizons.size() && longint'(records) > restart_horizons[restarts_done])
        restarts_done++;
      if (restarts_taken[index] < restarts_done) begin
        mirror[index] = '{seeded: 0, floor: 0, duty: 0};
        known[index] = 1;
        restarts_taken[index] = restarts_done;
      end
      if (known[index] && !(shifted && track[r.lane] == LOOSE)) begin
        bases.push_back(mirror[index]);
        base_kind.push_back(0);
      end
      // after a readout without a record the written entry may have moved too
      if (write_pending[index] && !(shifted && track[r.lane] == LOOSE)) begin
        bases.push_back(written[index]);
        base_kind.push_back(1);
      end

      limits.push_back(limit[index]);
      if (limit_pending[index]) limits.push_back(limit_new[index]);

      // and every combination of admissible threshold values
      expire();
      combinations = 1;
      for (int f = 0; f < THRESHOLDS; f++) begin
        combinations *= windows[f].count();
        lowest[f] = windows[f].count();
      end
      matched = 0;
      took_written = 0;
      took_limit = 0;
      for (int c = 0; c < combinations; c++) begin
        cfg_t trial;
        int choice [THRESHOLDS];
        int rest;
        bit repeated;
        bit explained;
        trial = cfg;
        rest = c;
        repeated = 0;
        for (int f = 0; f < THRESHOLDS; f++) begin
          choice[f] = rest % windows[f].count();
          rest = rest / windows[f].count();
          for (int k = 0; k < choice[f]; k++) if (windows[f].value(k) == windows[f].value(choice[f])) repeated = 1;
          trial = with_threshold(trial, f, windows[f].value(choice[f]));
        end
        // a value written twice is tried at its earlier place only
        if (repeated) continue;

        explained = 0;
        if (bases.size() == 0) begin
          // history unknown: check what does not depend on the entry
          foreach (limits[j]) begin
            d = decide(s1, s2, r.m, flush, mirror[index], limits[j], trial);
            if (d.partial == r.partial && d.kurt_ok == r.kurt_ok && d.over_limit == r.over_limit &&
                r.occupied == (!r.partial && (!r.kurt_ok || r.over_floor)) && (r.seeded || !r.over_floor))
              explained = 1;
          end
        end else begin
          foreach (bases[i]) foreach (limits[j]) begin
            d = decide(s1, s2, r.m, flush, bases[i], limits[j], trial);
            // dropped records of this bin still counted as occupied
            if (shifted && track[r.lane] == LOSSY && d.occupied && r.duty > d.entry.duty)
              d.entry.duty = r.duty;
            if (decision_matches(d, r)) begin
              explained = 1;
              if (base_kind[i] == 1) took_written = 1;
              if (limit_pending[index] && j == 1) took_limit = 1;
            end
          end
        end
        if (explained) begin
          matched = 1;
          for (int f = 0; f < THRESHOLDS; f++) if (choice[f] < lowest[f]) lowest[f] = choice[f];
        end
      end

      if (!matched) begin
        d = decide(s1, s2, r.m, flush, bases.size() ? bases[0] : mirror[index], limits[0], cfg);
        bench_fail($sformatf("decision: %s (frames %0d..%0d, S2 %0d); expected occ %0d lim %0d part %0d kok %0d ovf %0d %s, limit %0d, entry before %s; thresholds tried%s",
                             record_text(r), first, first + int'(r.m) - 1, s2, d.occupied, d.over_limit,
                             d.partial, d.kurt_ok, d.over_floor, entry_text(d.entry), limits[0],
                             entry_text(bases.size() ? bases[0] : mirror[index]), thresholds_tried()));
      end

      // Values older than the oldest that explains the record are gone for
      // good, since records leave in the order of decision
      for (int f = 0; f < THRESHOLDS && matched; f++) begin
        if (lowest[f] > 0 && !quiet)
          $display("[%0t] %s 0x%0h alone from record %0d on: %s", $time, threshold_name(f),
                   windows[f].value(lowest[f]), records, record_text(r));
        repeat (lowest[f]) windows[f].drop_oldest();
      end
      if (r.occupied) sweep_occupied[r.lane]++;
      if (!r.partial && !r.kurt_ok) sweep_kurt_flags[r.lane]++;
      order_m[r.lane].push_back(r.m);
      if (r.over_floor) sweep_over_floor[r.lane]++;
      record_time[index] = $realtime;
      record_written[index] = took_written;
      if (!flushing[r.lane] && r.m >= 2) begin
        if (r.partial) short_partial++;
        else if (2 * r.m < cfg.int_len + 8) short_judged++;
      end
      if (!r.partial && s1 > 0) begin
        real estimate;
        estimate = (real'(r.m) + 1.0) / (real'(r.m) - 1.0) * (real'(r.m) * real'(s2) / (real'(s1) * real'(s1)) - 1.0);
        if (estimate >= 0.7 * real'(cfg.kurt_lo) / 16384.0 && estimate <= 1.4 * real'(cfg.kurt_lo) / 16384.0) near_lo++;
        if (estimate >= 0.7 * real'(cfg.kurt_hi) / 16384.0 && estimate <= 1.4 * real'(cfg.kurt_hi) / 16384.0) near_hi++;
      end
      if (took_written) write_pending[index] = 0;
      if (took_limit) begin
        limit[index] = limit_new[index];
        limit_pending[index] = 0;
      end

      // Entry after the update, as shown by the record
      mirror[index].seeded = r.seeded;
      mirror[index].floor = r.floor;
      mirror[index].duty = r.duty;
      known[index] = 1;
      if (history.exists(index)) history[index].push_back(mirror[index]);
      next_start[index] = first + int'(r.m);

      // Sweep bookkeeping
      if (seen[index] && !flushing[r.lane] && track[r.lane] == STRICT)
        bench_fail($sformatf("bin read twice in one sweep: %s", record_text(r)));
      seen[index] = 1;
      sweep_bins[r.lane]++;
      if (r.partial && flushing[r.lane]) sweep_partial[r.lane]++;
      if (first + int'(r.m) > sweep_end[r.lane]) sweep_end[r.lane] = first + int'(r.m);
    endfunction

    function void check_sweep(sweep_record_t r, logic [63:0] beat0, logic [63:0] beat1);
      lane_model lm;
      lm = lanes[r.lane];
      if (beat0[23:0] != 0 || beat1[31:0] != 0) bench_fail($sformatf("reserved end-of-sweep bits set: %h %h", beat0, beat1));
      if (r.flush && !flushing[r.lane]) bench_fail($sformatf("lane %0d flush end-of-sweep while enabled", r.lane));
      if (!r.flush && flushing[r.lane] && sweep_partial[r.lane] > 0)
        bench_fail($sformatf("lane %0d end-of-sweep after flush items without the flush flag", r.lane));
      if (r.sweep != next_sweep[r.lane] % 65536) begin
        if (track[r.lane] != LOSSY || r.sweep < next_sweep[r.lane])
          bench_fail($sformatf("lane %0d sweep number %0d, expected %0d", r.lane, r.sweep, next_sweep[r.lane]));
      end
      if (track[r.lane] != UNCHECKED && (int'(r.frames) < sweep_end[r.lane] || int'(r.frames) > lm.frames))
        bench_fail($sformatf("lane %0d end-of-sweep frame count %0d, records reach frame %0d, %0d sent",
                             r.lane, r.frames, sweep_end[r.lane], lm.frames));
      if (!r.flush && track[r.lane] == STRICT && (accounting[r.lane] ? sweep_bins[r.lane] != 256 : sweep_bins[r.lane] > 256))
        bench_fail($sformatf("lane %0d sweep %0d holds %0d bin records", r.lane, r.sweep, sweep_bins[r.lane]));
      if (!quiet) $display("[%0t] lane %0d sweep %0d%s ends at frame %0d, %0d records, %0d dropped",
                           $time, r.lane, r.sweep, r.flush ? " (flush)" : "", r.frames,
                           sweep_bins[r.lane], r.dropped);
      if (r.flush) begin
        if (accounting[r.lane]) begin
          // readouts partial for a short M before the flush count here too
          if (sweep_partial[r.lane] < 256)
            bench_fail($sformatf("lane %0d flush handed %0d partial records, expected 256", r.lane, sweep_partial[r.lane]));
          for (int b = 0; b < 256; b++)
            if (next_start[r.lane * 256 + b] != int'(r.frames))
              bench_fail($sformatf("lane %0d bin %0d records cover frames up to %0d, lane counted %0d",
                                   r.lane, b, next_start[r.lane * 256 + b], r.frames));
        end
        if (track[r.lane] != UNCHECKED) lm.truncate(r.frames);
        lm.abandon();
        lm.held = 1;
        for (int b = 0; b < 256; b++) next_start[r.lane * 256 + b] = r.frames;
        flushing[r.lane] = 0;
        flush_eos[r.lane]++;
        records_since_normal[r.lane] = 0;
      end else begin
        normal_eos[r.lane]++;
        records_to_normal[r.lane] += records_since_normal[r.lane] + 1;
        records_since_normal[r.lane] = 0;
      end
      if (!r.flush) begin
        occupied_by_sweep[r.lane].push_back(sweep_occupied[r.lane]);
        over_floor_by_sweep[r.lane].push_back(sweep_over_floor[r.lane]);
        kurt_flags_by_sweep[r.lane].push_back(sweep_kurt_flags[r.lane]);
      end
      sweep_occupied[r.lane] = 0;
      sweep_over_floor[r.lane] = 0;
      sweep_kurt_flags[r.lane] = 0;
      order_m[r.lane].delete();
      eos_total[r.lane]++;
      previous_order[r.lane] = order[r.lane];
      previous_order_time[r.lane] = order_time[r.lane];
      order[r.lane].delete();
      order_time[r.lane].delete();
      dropped_fields += r.dropped;
      next_sweep[r.lane] = r.sweep + 1;
      for (int b = 0; b < 256; b++) seen[r.lane * 256 + b] = 0;
      sweep_bins[r.lane] = 0;
      sweep_partial[r.lane] = 0;
      sweep_end[r.lane] = 0;
    endfunction
  endclass

  record_checker chk;

endpackage
