// ----------------------------------------------------------------------------
// skt_power.sv : bin power and squared power
// ----------------------------------------------------------------------------
module skt_power
  import skt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [SHIFT_W-1:0]      cfg_power_shift,

  // Bin pairs
  input  logic                    fft_valid,
  input  logic [1:0]              fft_kind,
  input  logic                    fft_keep,
  input  logic                    fft_sweep,
  input  logic                    fft_first,
  input  logic                    fft_last,
  input  logic [6:0]              fft_bin,
  input  logic [2*FFT_OUT_W-1:0]  fft_a,
  input  logic [2*FFT_OUT_W-1:0]  fft_b,

  // Powers
  output logic                    pw_valid,
  output logic [1:0]              pw_kind,
  output logic                    pw_keep,
  output logic                    pw_sweep,
  output logic                    pw_first,
  output logic                    pw_last,
  output logic [6:0]              pw_bin,
  output logic [POWER_W-1:0]      pw_p_a,
  output logic [SQUARE_W-1:0]     pw_p2_a,
  output logic [POWER_W-1:0]      pw_p_b,
  output logic [SQUARE_W-1:0]     pw_p2_b,
  output logic                    busy
);

  localparam int SQUARE_LATENCY = 3;
  localparam int LATENCY        = 2 * SQUARE_LATENCY + 2;

  // ==========================================================================
  // Tags
  // ==========================================================================
  logic        valid_delay [LATENCY];
  logic [12:0] tag_delay   [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LATENCY; i++) begin
        valid_delay[i] <= 1'b0;
      end
    end else begin
      valid_delay[0] <= fft_valid;
      for (int i = 1; i < LATENCY; i++) begin
        valid_delay[i] <= valid_delay[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_delay[0] <= {fft_kind, fft_keep, fft_sweep, fft_first, fft_last, fft_bin};
    for (int i = 1; i < LATENCY; i++) begin
      tag_delay[i] <= tag_delay[i-1];
    end
  end

  assign pw_valid = valid_delay[LATENCY-1];
  assign {pw_kind, pw_keep, pw_sweep, pw_first, pw_last, pw_bin} = tag_delay[LATENCY-1];

  always_comb begin
    busy = 1'b0;
    for (int i = 0; i < LATENCY; i++) begin
      busy = busy | valid_delay[i];
    end
  end

  // ==========================================================================
  // Two bins
  // ==========================================================================
  logic [2*FFT_OUT_W-1:0]  bin_value [2];
  logic [POWER_W-1:0]      power     [2];
  logic [SQUARE_W-1:0]     square    [2];

  assign bin_value[0] = fft_a;
  assign bin_value[1] = fft_b;

  for (genvar b = 0; b < 2; b++) begin : g_bin
    logic [POWER_FULL_W-1:0] component [2];
    logic [POWER_FULL_W-1:0] full;
    logic [POWER_FULL_W-1:0] shifted;
    logic [POWER_W-1:0]      limited;
    logic [POWER_W-1:0]      power_delay [SQUARE_LATENCY];

    // Component squares
    for (genvar c = 0; c < 2; c++) begin : g_component
      skt_square u_square (
        .clk    (clk),
        .value  (bin_value[b][c*FFT_OUT_W+FFT_OUT_W-1:c*FFT_OUT_W]),
        .square (component[c])
      );
    end

    // Power, shifted and limited
    always_ff @(posedge clk) begin
      full <= component[0] + component[1];
    end

    assign shifted = full >> cfg_power_shift;

    always_ff @(posedge clk) begin
      limited <= (|shifted[POWER_FULL_W-1:POWER_W]) ? {POWER_W{1'b1}} : shifted[POWER_W-1:0];
    end

    // Squared power
    skt_square u_power_square (
      .clk    (clk),
      .value  ({1'b0, limited}),
      .square (square[b])
    );

    always_ff @(posedge clk) begin
      power_delay[0] <= limited;
      for (int i = 1; i < SQUARE_LATENCY; i++) begin
        power_delay[i] <= power_delay[i-1];
      end
    end

    assign power[b] = power_delay[SQUARE_LATENCY-1];
  end

  assign pw_p_a  = power[0];
  assign pw_p2_a = square[0];
  assign pw_p_b  = power[1];
  assign pw_p2_b = square[1];

endmodule
