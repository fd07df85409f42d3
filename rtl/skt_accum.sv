// ----------------------------------------------------------------------------
// skt_accum.sv : per-bin sums, read-and-clear and flush
// ----------------------------------------------------------------------------
module skt_accum
  import skt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Pass end from the sequencer
  input  logic                pass_valid,
  input  logic [6:0]          pass_k,
  input  logic                pass_keep,
  input  logic [31:0]         stat_frames,

  // Powers
  input  logic                pw_valid,
  input  logic [1:0]          pw_kind,
  input  logic                pw_sweep,
  input  logic                pw_first,
  input  logic                pw_last,
  input  logic [6:0]          pw_bin,
  input  logic [POWER_W-1:0]  pw_p_a,
  input  logic [SQUARE_W-1:0] pw_p2_a,
  input  logic [POWER_W-1:0]  pw_p_b,
  input  logic [SQUARE_W-1:0] pw_p2_b,

  // Readout queue
  input  logic [READOUT_SPACE_W-1:0] rdq_space,
  output logic                reserve_a,
  output logic                reserve_b,
  output logic                cancel_a,
  output logic                cancel_b,
  output logic                push_a,
  output logic [RD_W-1:0]     item_a,
  output logic                push_b,
  output logic [RD_W-1:0]     item_b,
  output logic                push_end,
  output logic                end_flush,
  output logic [31:0]         end_frames,

  // Status
  output logic                sweep_active,
  output logic                flush_found,
  output logic                busy
);

  localparam logic [1:0] KIND_INIT  = 2'd0;
  localparam logic [1:0] KIND_FRAME = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  localparam int PATHS      = 2;
  localparam int READ_DELAY = 3;
  localparam int S1_LOW     = 18;
  localparam int S2_LOW     = 30;
  localparam int S1_HIGH    = S1_W - S1_LOW;
  localparam int S2_HIGH    = S2_W - S2_LOW;
  localparam int P_HIGH     = POWER_W - S1_LOW;
  localparam int P2_HIGH    = SQUARE_W - S2_LOW;

  // Word layout of {S1, M, peak}
  localparam int PEAK_LSB   = 0;
  localparam int M_LSB      = PEAK_W;
  localparam int S1_LSB     = PEAK_W + COUNT_W;

  typedef struct packed {
    logic       init;
    logic       frame;
    logic       flush;
    logic       last;
    logic [1:0] read;
    logic [1:0] grant;
    logic [6:0] bin;
  } tag_t;


  logic                kept_q;
  logic [31:0]         frames_q;

  logic                s0_valid;
  logic [1:0]          s0_kind;
  logic                s0_sweep;
  logic                s0_first;
  logic                s0_last;
  logic                s0_kept;
  logic [6:0]          s0_bin;
  logic [POWER_W-1:0]  s0_p  [PATHS];
  logic [SQUARE_W-1:0] s0_p2 [PATHS];

  logic                s0_init;
  logic                s0_frame;
  logic                s0_flush;
  logic                s0_clear;
  logic                flush_mode;
  logic                flush_start;
  logic [PATHS-1:0]    bank_rd;
  logic                room_one;
  logic                room_two;
  logic [PATHS-1:0]    need;
  logic [PATHS-1:0]    grant;

  logic [127:0]        flags [PATHS];
  logic [PATHS-1:0]    flag_read;
  logic                all_set;
  logic                granted_q;
  logic                marker;
  logic [READ_DELAY-1:0] end_delay;

  tag_t [READ_DELAY-1:0] tag;
  logic [POWER_W-1:0]  p_delay  [READ_DELAY][PATHS];
  logic [SQUARE_W-1:0] p2_delay [READ_DELAY][PATHS];
  tag_t                last_tag;

  logic [63:0]         word0 [PATHS];
  logic [63:0]         word1 [PATHS];
  logic [COUNT_W-1:0]  m_old [PATHS];
  logic [PATHS-1:0]    found;
  logic [PATHS-1:0]    hand;
  logic [PATHS-1:0]    cancel;
  logic [PATHS-1:0]    keep_old;
  logic [PATHS-1:0]    write;
  logic [RD_W-1:0]     item [PATHS];

  logic [PATHS-1:0]    x_write;
  logic [6:0]          x_bin;
  logic [S1_LOW:0]     x_s1_low   [PATHS];
  logic [S1_HIGH-1:0]  x_s1_old   [PATHS];
  logic [P_HIGH-1:0]   x_p_high   [PATHS];
  logic [S2_LOW:0]     x_s2_low   [PATHS];
  logic [S2_HIGH-1:0]  x_s2_old   [PATHS];
  logic [P2_HIGH-1:0]  x_p2_high  [PATHS];
  logic [COUNT_W-1:0]  x_m        [PATHS];
  logic [PEAK_W-1:0]   x_peak     [PATHS];

  logic [PATHS-1:0]    y_write;
  logic [6:0]          y_bin;
  logic [63:0]         y_word0 [PATHS];
  logic [63:0]         y_word1 [PATHS];
  logic                bank_write_q;

  logic                found_acc;
  logic                flush_end_q;
  logic                flush_none_q;
  logic                flush_set;

  // ==========================================================================
  // Pass outcome and frame count
  // ==========================================================================
  // The keep tag of the power stream is taken at the pass start, so it misses
  // an abandon. The sequencer's keep bit is final in the last input cycle of
  // a pass, which is before its first bin arrives here and before the next
  // pass ends.
  always_ff @(posedge clk) begin
    if (pass_valid & (&pass_k)) begin
      kept_q <= pass_keep;
    end
  end

  // ==========================================================================
  // Input stage
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= pw_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_kind  <= pw_kind;
    s0_sweep <= pw_sweep;
    s0_first <= pw_first;
    s0_last  <= pw_last;
    s0_bin   <= pw_bin;
    s0_p[0]  <= pw_p_a;
    s0_p[1]  <= pw_p_b;
    s0_p2[0] <= pw_p2_a;
    s0_p2[1] <= pw_p2_b;
    if (pw_valid & pw_first) begin
      s0_kept  <= kept_q;
      frames_q <= stat_frames;
    end
  end

  // ==========================================================================
  // Read flags and queue room
  // ==========================================================================
  assign s0_init  = s0_valid & (s0_kind == KIND_INIT);
  assign s0_frame = s0_valid & (s0_kind == KIND_FRAME) & s0_kept;
  assign s0_flush = s0_valid & (s0_kind == KIND_FLUSH);
  // A sweep start or a flush start clears every flag. A flush reads only
  // bins not yet handed over, so a bin that finds M = 0 takes a queue slot
  // once per flush, which would otherwise starve bins at a fixed pass phase.
  assign s0_clear    = s0_frame & s0_first & s0_sweep;
  assign flush_start = s0_flush & s0_first & ~flush_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_mode <= 1'b0;
    end else if (flush_set) begin
      flush_mode <= 1'b0;
    end else if (flush_start) begin
      flush_mode <= 1'b1;
    end
  end

  // One queue slot stays free for an end-of-sweep item
  assign room_one = rdq_space >= READOUT_SPACE_W'(2);
  assign room_two = rdq_space >= READOUT_SPACE_W'(3);

  always_comb begin
    for (int i = 0; i < PATHS; i++) begin
      bank_rd[i] = s0_frame | (s0_flush & (flush_start | ~flag_read[i]));
      need[i]    = (s0_frame & (s0_clear | ~flag_read[i])) | (s0_flush & bank_rd[i]);
    end
    grant[0] = need[0] & room_one;
    grant[1] = need[1] & (grant[0] ? room_two : room_one);
  end

  assign reserve_a = grant[0];
  assign reserve_b = grant[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < PATHS; i++) begin
        flags[i] <= '1;
      end
    end else if (flush_set) begin
      for (int i = 0; i < PATHS; i++) begin
        flags[i] <= '1;
      end
    end else if (s0_clear | flush_start) begin
      for (int i = 0; i < PATHS; i++) begin
        flags[i]         <= '0;
        flags[i][s0_bin] <= grant[i];
      end
    end else begin
      for (int i = 0; i < PATHS; i++) begin
        if (grant[i]) begin
          flags[i][s0_bin] <= 1'b1;
        end
      end
    end
  end

  // The flag of the input stage's bin is selected from pw_bin a cycle early,
  // with this cycle's update forwarded, so the 128-way select stays off the
  // grant and credit path.
  always_ff @(posedge clk) begin
    for (int i = 0; i < PATHS; i++) begin
      if (!rst_n) begin
        flag_read[i] <= 1'b1;
      end else if (flush_set) begin
        flag_read[i] <= 1'b1;
      end else if (s0_clear | flush_start) begin
        flag_read[i] <= grant[i] & (pw_bin == s0_bin);
      end else begin
        flag_read[i] <= flags[i][pw_bin] | (grant[i] & (pw_bin == s0_bin));
      end
    end
  end

  // Sweep end, queued one cycle behind the last bin's item
  assign all_set = (&flags[0]) & (&flags[1]);
  assign marker  = granted_q & all_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_q    <= 1'b0;
      sweep_active <= 1'b0;
      end_delay    <= '0;
    end else begin
      granted_q    <= s0_frame & (|grant);
      sweep_active <= ~all_set;
      end_delay    <= {end_delay[READ_DELAY-2:0], marker};
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  skt_regfile_128x64 u_bank0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (bank_rd[0]),
    .rd_addr (s0_bin),
    .rd_data (word0[0]),
    .wr_en   (y_write[0]),
    .wr_addr (y_bin),
    .wr_data (y_word0[0])
  );

  skt_regfile_128x64 u_bank1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (bank_rd[0]),
    .rd_addr (s0_bin),
    .rd_data (word1[0]),
    .wr_en   (y_write[0]),
    .wr_addr (y_bin),
    .wr_data (y_word1[0])
  );

  skt_regfile_128x64 u_bank2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (bank_rd[1]),
    .rd_addr (s0_bin),
    .rd_data (word0[1]),
    .wr_en   (y_write[1]),
    .wr_addr (y_bin),
    .wr_data (y_word0[1])
  );

  skt_regfile_128x64 u_bank3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (bank_rd[1]),
    .rd_addr (s0_bin),
    .rd_data (word1[1]),
    .wr_en   (y_write[1]),
    .wr_addr (y_bin),
    .wr_data (y_word1[1])
  );

  // Tags follow the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < READ_DELAY; j++) begin
        tag[j] <= '0;
      end
    end else begin
      tag[0].init  <= s0_init;
      tag[0].frame <= s0_frame;
      tag[0].flush <= s0_flush;
      tag[0].last  <= s0_last;
      tag[0].read  <= bank_rd;
      tag[0].grant <= grant;
      tag[0].bin   <= s0_bin;
      for (int j = 1; j < READ_DELAY; j++) begin
        tag[j] <= tag[j-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PATHS; i++) begin
      p_delay[0][i]  <= s0_p[i];
      p2_delay[0][i] <= s0_p2[i];
      for (int j = 1; j < READ_DELAY; j++) begin
        p_delay[j][i]  <= p_delay[j-1][i];
        p2_delay[j][i] <= p2_delay[j-1][i];
      end
    end
  end

  // ==========================================================================
  // Old totals
  // ==========================================================================
  assign last_tag = tag[READ_DELAY-1];

  always_comb begin
    for (int i = 0; i < PATHS; i++) begin
      m_old[i]    = word0[i][M_LSB +: COUNT_W];
      found[i]    = last_tag.flush & last_tag.read[i] & (m_old[i] != '0);
      hand[i]     = last_tag.grant[i] & (last_tag.frame | found[i]);
      cancel[i]   = last_tag.grant[i] & last_tag.flush & (m_old[i] == '0);
      keep_old[i] = last_tag.frame & ~last_tag.grant[i];
      write[i]    = last_tag.init | last_tag.frame | hand[i];
      item[i]     = {last_tag.flush, 1'(i), last_tag.bin, m_old[i],
                     word0[i][S1_LSB +: S1_W], word1[i][S2_W-1:0],
                     word0[i][PEAK_LSB +: PEAK_W]};
    end
  end

  assign push_a   = hand[0];
  assign push_b   = hand[1];
  assign item_a   = item[0];
  assign item_b   = item[1];
  assign cancel_a = cancel[0];
  assign cancel_b = cancel[1];

  // ==========================================================================
  // Add, low halves
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_write <= '0;
    end else begin
      x_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    x_bin <= last_tag.bin;
    for (int i = 0; i < PATHS; i++) begin
      logic [S1_W-1:0]    s1_kept;
      logic [S2_W-1:0]    s2_kept;
      logic [COUNT_W-1:0] m_kept;
      logic [PEAK_W-1:0]  peak_kept;
      logic [POWER_W-1:0] p_added;
      logic [SQUARE_W-1:0] p2_added;
      logic [PEAK_W-1:0]  peak_added;

      s1_kept    = keep_old[i] ? word0[i][S1_LSB +: S1_W] : '0;
      s2_kept    = keep_old[i] ? word1[i][S2_W-1:0] : '0;
      m_kept     = keep_old[i] ? m_old[i] : '0;
      peak_kept  = keep_old[i] ? word0[i][PEAK_LSB +: PEAK_W] : '0;
      p_added    = last_tag.frame ? p_delay[READ_DELAY-1][i] : '0;
      p2_added   = last_tag.frame ? p2_delay[READ_DELAY-1][i] : '0;
      peak_added = p_added[POWER_W-1:PEAK_DROP];

      x_s1_low[i]  <= {1'b0, s1_kept[S1_LOW-1:0]} + {1'b0, p_added[S1_LOW-1:0]};
      x_s1_old[i]  <= s1_kept[S1_W-1:S1_LOW];
      x_p_high[i]  <= p_added[POWER_W-1:S1_LOW];
      x_s2_low[i]  <= {1'b0, s2_kept[S2_LOW-1:0]} + {1'b0, p2_added[S2_LOW-1:0]};
      x_s2_old[i]  <= s2_kept[S2_W-1:S2_LOW];
      x_p2_high[i] <= p2_added[SQUARE_W-1:S2_LOW];
      x_m[i]       <= m_kept + COUNT_W'(last_tag.frame);
      x_peak[i]    <= (peak_added > peak_kept) ? peak_added : peak_kept;
    end
  end

  // ==========================================================================
  // Add, high halves and write
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_write      <= '0;
      bank_write_q <= 1'b0;
    end else begin
      y_write      <= x_write;
      bank_write_q <= |y_write;
    end
  end

  always_ff @(posedge clk) begin
    y_bin <= x_bin;
    for (int i = 0; i < PATHS; i++) begin
      y_word0[i] <= {x_s1_old[i] + S1_HIGH'(x_p_high[i]) + S1_HIGH'(x_s1_low[i][S1_LOW]),
                     x_s1_low[i][S1_LOW-1:0], x_m[i], x_peak[i]};
      y_word1[i] <= {{(64 - S2_W){1'b0}},
                     x_s2_old[i] + S2_HIGH'(x_p2_high[i]) + S2_HIGH'(x_s2_low[i][S2_LOW]),
                     x_s2_low[i][S2_LOW-1:0]};
    end
  end

  // ==========================================================================
  // Flush result
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_acc    <= 1'b0;
      flush_end_q  <= 1'b0;
      flush_none_q <= 1'b0;
      flush_found  <= 1'b0;
    end else begin
      if (last_tag.flush & last_tag.last) begin
        found_acc <= 1'b0;
      end else if (last_tag.flush) begin
        found_acc <= found_acc | (|found);
      end
      flush_end_q  <= last_tag.flush & last_tag.last;
      flush_none_q <= ~(found_acc | (|found));
      if (flush_end_q) begin
        flush_found <= ~flush_none_q;
      end
    end
  end

  assign flush_set  = flush_end_q & flush_none_q;
  assign push_end   = end_delay[READ_DELAY-1] | flush_set;
  assign end_flush  = flush_end_q;
  assign end_frames = frames_q;

  // ==========================================================================
  // Activity
  // ==========================================================================
  always_comb begin
    busy = s0_valid | (|x_write) | (|y_write) | bank_write_q | (|end_delay) | flush_end_q;
    for (int j = 0; j < READ_DELAY; j++) begin
      busy = busy | tag[j].init | tag[j].frame | tag[j].flush;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // kept_q is taken in pass cycle 127, so the first power output of a pass
  // must reach the input stage after that cycle and before the next pass can
  // overwrite it. Starts wait in a queue of two, which is enough for any
  // latency below 256 cycles.
  logic             pass_start;
  logic             first_seen;
  logic [8:0]       pass_age [2];
  logic [1:0]       pass_open;

  assign pass_start = pass_valid & (pass_k == '0);
  assign first_seen = pw_valid & pw_first;

  always_ff @(posedge clk) begin
    logic [8:0] age [2];
    logic [1:0] open;

    for (int i = 0; i < 2; i++) begin
      age[i] = pass_age[i] + 9'(pass_age[i] != 9'd256);
    end
    open = pass_open;

    if (first_seen) begin
      age[0] = age[1];
      open   = {1'b0, open[1]};
    end
    if (pass_start & open[0]) begin
      age[1]  = 9'd1;
      open[1] = 1'b1;
    end else if (pass_start) begin
      age[0]  = 9'd1;
      open[0] = 1'b1;
    end

    pass_age <= age;
    if (!rst_n) begin
      pass_open <= '0;
    end else begin
      pass_open <= open;
    end
  end

  always_ff @(posedge clk) begin
    power_latency : assert (!rst_n || !first_seen
                            || (pass_open[0] && (pass_age[0] >= 9'd129) && (pass_age[0] <= 9'd255)));
    pass_overflow : assert (!rst_n || !pass_start || first_seen || !pass_open[1]);
  end

  bank_read_after_write : assert property (@(posedge clk)
    !rst_n || !(|bank_rd) || !(((tag[0].init | tag[0].frame | tag[0].flush) & (tag[0].bin == s0_bin))
                  | ((tag[1].init | tag[1].frame | tag[1].flush) & (tag[1].bin == s0_bin))
                  | ((tag[2].init | tag[2].frame | tag[2].flush) & (tag[2].bin == s0_bin))
                  | ((|x_write) & (x_bin == s0_bin))
                  | ((|y_write) & (y_bin == s0_bin))));

endmodule
