// ----------------------------------------------------------------------------
// skt_frame_seq.sv : pass sequencer and lane clock enable
// ----------------------------------------------------------------------------
module skt_frame_seq
  import skt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Configuration
  input  logic                 cfg_enable,
  input  logic [INT_LEN_W-1:0] cfg_int_len,
  input  logic                 cfg_win_req,
  input  logic [7:0]           cfg_win_addr,
  input  logic [COEF_W-1:0]    cfg_win_data,
  output logic                 stat_win_ack,

  // Ingest FIFO
  input  logic [5:0]           rd_count,
  input  logic [127:0]         rd_word,
  input  logic                 rd_gap,
  output logic                 rd_pop,

  // Pass stream
  output logic                 pass_valid,
  output logic [1:0]           pass_kind,
  output logic [6:0]           pass_k,
  output logic                 pass_keep,
  output logic                 pass_sweep,
  output logic [31:0]          smp_new,

  // Window write
  output logic                 win_wr,
  output logic [7:0]           win_wr_addr,
  output logic [COEF_W-1:0]    win_wr_data,
  input  logic                 win_busy,
  input  logic                 win_wr_done,

  // Unit status
  input  logic                 overlap_busy,
  input  logic                 window_busy,
  input  logic                 fft_busy,
  input  logic                 power_busy,
  input  logic                 accum_busy,
  input  logic                 readout_busy,
  input  logic                 sweep_active,
  input  logic                 flush_found,

  // Clock enable and status
  output logic                 gate_en,
  output logic                 stat_parked,
  output logic [31:0]          stat_frames
);

  localparam logic [1:0] KIND_INIT  = 2'd0;
  localparam logic [1:0] KIND_PRIME = 2'd1;
  localparam logic [1:0] KIND_FRAME = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  logic                 init_pending;
  logic                 primed;
  logic                 enable_seen;
  logic                 disable_again;
  logic                 flushing;
  logic                 flush_first;
  logic                 abandoned;
  logic                 starved;
  logic                 win_issued;
  logic [95:0]          word_rest;
  logic [INT_LEN_W-1:0] sweep_count;

  logic                 pass_last;
  logic                 fifo_pass;
  logic                 slot;
  logic                 pipe_busy;
  logic                 win_pending;
  logic                 frame_done;
  logic [INT_LEN_W-1:0] count_now;
  logic                 sweep_due;
  logic                 fifo_ready;
  logic                 want_fifo;
  logic                 want_flush;
  logic                 flush_finished;
  logic                 flush_over;
  logic                 disable_edge;
  logic                 start_init;
  logic                 start_flush;
  logic                 start_fifo;
  logic                 start;
  logic                 issue_win;
  logic                 primed_now;
  logic                 word_step;
  logic                 word_take;
  logic                 word_lost;
  logic                 fetch;
  logic                 discard;
  logic                 gate_need;

  // ==========================================================================
  // Pass state
  // ==========================================================================
  assign pass_last   = pass_valid & (&pass_k);
  assign fifo_pass   = (pass_kind == KIND_PRIME) | (pass_kind == KIND_FRAME);
  assign slot        = ~pass_valid | pass_last;
  assign pipe_busy   = overlap_busy | window_busy | fft_busy | power_busy | accum_busy;
  assign win_pending = cfg_win_req ^ stat_win_ack;

  // Frame count since the sweep start, including a frame ending now
  assign frame_done = pass_last & (pass_kind == KIND_FRAME) & pass_keep;

  always_comb begin
    count_now = sweep_count;
    if (frame_done) begin
      if (pass_sweep) begin
        count_now = INT_LEN_W'(1);
      end else if (sweep_count != '1) begin
        count_now = sweep_count + 1'b1;
      end
    end
  end

  assign sweep_due = (count_now >= cfg_int_len) & ~sweep_active;

  // ==========================================================================
  // Pass choice
  // ==========================================================================
  assign fifo_ready = rd_count >= 6'(FIFO_START);
  assign want_fifo  = cfg_enable & ~flushing & ~init_pending & ~win_pending & ~win_issued
                      & fifo_ready;

  // A flush pass waits until the previous one has left the accumulators
  assign want_flush     = flushing & ~win_pending & ~win_issued & ~pass_valid & ~pipe_busy;
  assign flush_finished = flushing & ~flush_first & ~flush_found & ~pass_valid & ~pipe_busy;
  assign flush_over     = flush_finished & ~win_pending & ~win_issued;

  assign start_init  = slot & init_pending;
  assign start_flush = slot & gate_en & want_flush & (flush_first | flush_found);
  assign start_fifo  = slot & gate_en & want_fifo;
  assign start       = start_init | start_flush | start_fifo;

  assign issue_win = win_pending & ~win_issued & ~init_pending & gate_en & ~pass_valid
                     & ~overlap_busy & ~window_busy & ~win_busy;

  // ==========================================================================
  // FIFO reads
  // ==========================================================================
  // Word j of a pass is taken at cycle 4j. A gap word abandons the pass, and
  // the pass goes on taking and dropping words up to its 32nd, so that the
  // FIFO cannot overflow behind it. An empty FIFO abandons the pass and ends
  // its reads.
  assign word_step = pass_valid & ~pass_last & fifo_pass & ~starved & (&pass_k[1:0]);
  assign word_take = word_step & (rd_count != '0);
  assign word_lost = word_step & ~abandoned & ((rd_count == '0) | rd_gap);
  assign fetch     = start_fifo | (word_take & ~abandoned & ~rd_gap);
  assign discard   = (~cfg_enable | flushing) & ~(pass_valid & fifo_pass & ~abandoned)
                     & (rd_count != '0);
  assign rd_pop    = start_fifo | word_take | discard;

  // ==========================================================================
  // Pass stream
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_kind  <= KIND_INIT;
      pass_k     <= '0;
      pass_keep  <= 1'b0;
      pass_sweep <= 1'b0;
      abandoned  <= 1'b0;
      starved    <= 1'b0;
    end else if (start) begin
      pass_valid <= 1'b1;
      pass_k     <= '0;
      abandoned  <= 1'b0;
      starved    <= 1'b0;
      if (start_init) begin
        pass_kind  <= KIND_INIT;
        pass_keep  <= 1'b0;
        pass_sweep <= 1'b0;
      end else if (start_flush) begin
        pass_kind  <= KIND_FLUSH;
        pass_keep  <= 1'b0;
        pass_sweep <= 1'b0;
      end else if (primed_now & ~rd_gap) begin
        pass_kind  <= KIND_FRAME;
        pass_keep  <= 1'b1;
        pass_sweep <= sweep_due;
      end else begin
        pass_kind  <= KIND_PRIME;
        pass_keep  <= 1'b0;
        pass_sweep <= 1'b0;
      end
    end else if (pass_valid & ~pass_last) begin
      pass_k <= pass_k + 1'b1;
      if (word_lost) begin
        pass_keep <= 1'b0;
        abandoned <= 1'b1;
      end
      if (word_step & (rd_count == '0)) begin
        starved <= 1'b1;
      end
    end else begin
      pass_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      smp_new   <= rd_word[31:0];
      word_rest <= rd_word[127:32];
    end else if (start | word_lost | abandoned | ~fifo_pass) begin
      smp_new   <= '0;
      word_rest <= '0;
    end else begin
      smp_new   <= word_rest[31:0];
      word_rest <= {32'h0, word_rest[95:32]};
    end
  end

  // ==========================================================================
  // Lane state
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_pending <= 1'b1;
    end else if (start_init) begin
      init_pending <= 1'b0;
    end
  end

  // Prime state, lost on a disable, a flush or an abandoned pass. A pass that
  // starts in the last cycle of a prime or frame takes that pass's outcome,
  // not the flop, or a prime would be run twice. The flush clears it too,
  // because an enable that returns before the pass in progress ends would
  // otherwise let that pass set it again.
  assign primed_now = (pass_valid & fifo_pass) ? ~abandoned : primed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (~cfg_enable | flushing) begin
      primed <= 1'b0;
    end else if (pass_last & fifo_pass) begin
      primed <= ~abandoned;
    end
  end

  // Flush after every disable
  // A disable seen during a flush is served by it, unless the flush has
  // already queued its end-of-sweep item; the flush then runs again.
  assign disable_edge = enable_seen & ~cfg_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen   <= 1'b0;
      disable_again <= 1'b0;
      flushing      <= 1'b0;
      flush_first   <= 1'b0;
    end else begin
      enable_seen <= cfg_enable;

      if (flush_over) begin
        disable_again <= 1'b0;
      end else if (disable_edge & flush_finished) begin
        disable_again <= 1'b1;
      end

      if (disable_edge & ~flushing) begin
        flushing    <= 1'b1;
        flush_first <= 1'b1;
      end else if (flush_over) begin
        flushing    <= disable_again | disable_edge;
        flush_first <= disable_again | disable_edge;
      end else if (start_flush) begin
        flush_first <= 1'b0;
      end
    end
  end

  // Frame counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
      stat_frames <= '0;
    end else begin
      if (flush_over) begin
        sweep_count <= '0;
      end else begin
        sweep_count <= count_now;
      end

      if (frame_done) begin
        stat_frames <= stat_frames + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Window write handshake
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_wr       <= 1'b0;
      win_issued   <= 1'b0;
      stat_win_ack <= 1'b0;
    end else begin
      win_wr <= issue_win;
      if (issue_win) begin
        win_issued <= 1'b1;
      end else if (win_wr_done) begin
        win_issued   <= 1'b0;
        stat_win_ack <= cfg_win_req;
      end
    end
  end

  // The top holds address and data while the request is open
  assign win_wr_addr = cfg_win_addr;
  assign win_wr_data = cfg_win_data;

  // ==========================================================================
  // Clock enable
  // ==========================================================================
  // A pass or a window write is issued only while gate_en is already high,
  // so its first cycle meets the second gated edge after the rise.
  assign gate_need = init_pending | pass_valid | pipe_busy | readout_busy | win_pending
                     | win_issued | flushing | want_fifo;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_en <= 1'b1;
    end else begin
      gate_en <= gate_need;
    end
  end

  assign stat_parked = ~gate_en;

endmodule
