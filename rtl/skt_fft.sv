// ----------------------------------------------------------------------------
// skt_fft.sv : 256-point two-path radix-2 DIF transform
// ----------------------------------------------------------------------------
module skt_fft
  import skt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Windowed pairs
  input  logic                   win_valid,
  input  logic [1:0]             win_kind,
  input  logic                   win_keep,
  input  logic                   win_sweep,
  input  logic [6:0]             win_k,
  input  logic [31:0]            win_a,
  input  logic [31:0]            win_b,

  // Bin pairs
  output logic                   fft_valid,
  output logic [1:0]             fft_kind,
  output logic                   fft_keep,
  output logic                   fft_sweep,
  output logic                   fft_first,
  output logic                   fft_last,
  output logic [6:0]             fft_bin,
  output logic [2*FFT_OUT_W-1:0] fft_a,
  output logic [2*FFT_OUT_W-1:0] fft_b,
  output logic                   busy
);

  // ==========================================================================
  // Stage timing
  // ==========================================================================
  function automatic int stage_delay(int stage);
    return (stage == 1) ? 0 : (128 >> (stage - 1));
  endfunction

  function automatic int stage_latency(int stage);
    return ((stage == 1) ? 0 : 1) + ((stage <= 6) ? 5 : 1);
  endfunction

  function automatic int stage_offset(int stage);
    int offset;
    offset = 0;
    for (int j = 1; j < stage; j++) begin
      offset += stage_delay(j) + stage_latency(j);
    end
    return offset;
  endfunction

  localparam int LATENCY = stage_offset(9);

  // ==========================================================================
  // Input registers and pass tags
  // ==========================================================================
  logic        pass_start;
  logic [6:0]  in_k;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [3:0]  tag_slot [2];
  logic        tag_write;
  logic        tag_read;
  logic [LATENCY:1] start_delay;

  assign pass_start = win_valid & (win_k == 7'd0);

  always_ff @(posedge clk) begin
    in_k <= win_k;
    in_a <= win_a;
    in_b <= win_b;
  end

  // Two passes at most wait between input and output, so two tag slots
  // are used in turn.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= 1'b0;
      tag_read  <= 1'b0;
    end else begin
      if (pass_start) begin
        tag_write <= ~tag_write;
      end
      if (start_delay[LATENCY]) begin
        tag_read <= ~tag_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      tag_slot[tag_write] <= {win_kind, win_keep, win_sweep};
    end
  end

  // Pass start at every stage offset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[LATENCY-1:1], pass_start};
    end
  end

  // ==========================================================================
  // Stages
  // ==========================================================================
  for (genvar s = 1; s <= 8; s++) begin : g_stage
    localparam int IN_W   = (s == 1) ? 16 : 16 + s;
    localparam int DIFF_W = (s == 1) ? 17 : 17 + s;
    localparam int OUT_W  = 17 + s;
    localparam int OFFSET = stage_offset(s);
    localparam int DELAY  = stage_delay(s);
    localparam int TURN   = (s == 1) ? 0 : DELAY + 1;

    logic [2*IN_W-1:0]   first;
    logic [2*IN_W-1:0]   second;
    logic                rotate;
    logic [2*DIFF_W-1:0] sum;
    logic [2*DIFF_W-1:0] difference;
    logic [2*OUT_W-1:0]  upper_out;
    logic [2*OUT_W-1:0]  lower_out;

    // Commutator
    if (s == 1) begin : g_input
      assign first  = in_a;
      assign second = in_b;
    end else begin : g_switch
      logic       in_active;
      logic [6:0] in_position;
      logic       swap;

      // The count runs one cycle ahead, so the switch control is a flop
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          in_active   <= 1'b0;
          in_position <= '0;
        end else if (start_delay[OFFSET-1]) begin
          in_active   <= 1'b1;
          in_position <= '0;
        end else if (in_active) begin
          in_active   <= (in_position != 7'd127);
          in_position <= in_position + 7'd1;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          swap <= 1'b0;
        end else begin
          swap <= in_active & in_position[8-s];
        end
      end

      skt_fft_commutator #(
        .WIDTH (2 * IN_W),
        .DEPTH (DELAY)
      ) u_commutator (
        .clk      (clk),
        .rst_n    (rst_n),
        .upper_in (g_stage[s-1].upper_out),
        .lower_in (g_stage[s-1].lower_out),
        .swap     (swap),
        .first    (first),
        .second   (second)
      );
    end

    // Butterfly position
    if (s == 7) begin : g_rotate
      logic position;

      always_ff @(posedge clk) begin
        if (start_delay[OFFSET+TURN]) begin
          position <= 1'b0;
        end else begin
          position <= ~position;
        end
      end

      assign rotate = position;
    end else begin : g_plain
      assign rotate = 1'b0;
    end

    skt_fft_butterfly #(
      .IN_W (IN_W)
    ) u_butterfly (
      .clk        (clk),
      .first      (first),
      .second     (second),
      .rotate     (rotate),
      .sum        (sum),
      .difference (difference)
    );

    // Twiddle
    if (s <= 6) begin : g_twiddle
      logic [6:0]         index;
      logic signed [15:0] w_re;
      logic signed [15:0] w_diff;
      logic signed [15:0] w_sum;
      logic [2*DIFF_W-1:0] sum_delayed;

      // The table is read one cycle after the butterfly, beside the pre-add
      if (s == 1) begin : g_first
        always_ff @(posedge clk) begin
          index <= in_k;
        end
      end else begin : g_later
        logic [7-s:0] position;

        always_ff @(posedge clk) begin
          if (start_delay[OFFSET+TURN+1]) begin
            position <= '0;
          end else begin
            position <= position + 1'b1;
          end
        end

        assign index = {position, (s-1)'(0)};
      end

      skt_fft_twiddle_rom u_rom (
        .clk    (clk),
        .index  (index),
        .w_re   (w_re),
        .w_diff (w_diff),
        .w_sum  (w_sum)
      );

      skt_fft_twiddle #(
        .IN_W  (DIFF_W),
        .OUT_W (OUT_W)
      ) u_twiddle (
        .clk      (clk),
        .data_in  (difference),
        .w_re     (w_re),
        .w_diff   (w_diff),
        .w_sum    (w_sum),
        .data_out (lower_out)
      );

      skt_fft_delay #(
        .WIDTH (2 * DIFF_W),
        .DEPTH (4)
      ) u_sum_delay (
        .clk      (clk),
        .data_in  (sum),
        .data_out (sum_delayed)
      );

      assign upper_out = {OUT_W'($signed(sum_delayed[2*DIFF_W-1:DIFF_W])),
                          OUT_W'($signed(sum_delayed[DIFF_W-1:0]))};
    end else begin : g_direct
      assign upper_out = sum;
      assign lower_out = difference;
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================
  logic [6:0] out_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_valid    <= 1'b0;
      fft_first    <= 1'b0;
      fft_last     <= 1'b0;
      out_position <= '0;
    end else begin
      fft_first <= start_delay[LATENCY];
      fft_last  <= fft_valid & (out_position == 7'd126);
      if (start_delay[LATENCY]) begin
        fft_valid    <= 1'b1;
        out_position <= '0;
      end else if (fft_valid) begin
        fft_valid    <= (out_position != 7'd127);
        out_position <= out_position + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_delay[LATENCY]) begin
      {fft_kind, fft_keep, fft_sweep} <= tag_slot[tag_read];
    end
  end

  // Output k carries the pair z[2k], z[2k+1], which are bins bitrev(k) and
  // bitrev(k) + 128.
  for (genvar i = 0; i < 7; i++) begin : g_bin
    assign fft_bin[i] = out_position[6-i];
  end

  assign fft_a = g_stage[8].upper_out;
  assign fft_b = g_stage[8].lower_out;
  assign busy  = (|start_delay) | fft_valid;

endmodule
