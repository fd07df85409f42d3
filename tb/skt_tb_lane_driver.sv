// ----------------------------------------------------------------------------
// skt_tb_lane_driver.sv : lane clock and sample stream of one lane
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module skt_tb_lane_driver #(
  parameter int LANE = 0
) (
  input  bit           run,
  input  bit           accept,
  input  int           period_ps,
  input  int           phase_ps,
  input  int           drift_every,
  input  int           noise_amplitude,
  input  int           tone_bin,
  input  int           tone_amplitude,
  input  int           tone_count,
  input  int           tone_spacing,
  input  int           tone_ratio,
  input  int           symbol_length,
  input  int           restarts,
  output logic         lane_clk,
  output logic [127:0] lane_data,
  output logic         lane_valid,
  output longint       cycles,
  output longint       words_sent
);

  import skt_tb_pkg::*;

  rng     source;
  longint sample_index = 0;
  real    symbol_re = 1.0;
  real    symbol_im = 0.0;

  // Clock
  // The nominal period is kept to the picosecond, and one extra picosecond
  // every drift_every cycles gives each lane its own offset below 100 ppm.
  initial begin
    int period;
    int high;
    lane_clk = 1'b0;
    cycles = 0;
    #(phase_ps * 1ps);
    forever begin
      period = period_ps;
      if (drift_every > 0 && cycles % drift_every == 0) period = period + 1;
      if (drift_every < 0 && cycles % (-drift_every) == 0) period = period - 1;
      high = period / 2;
      #(high * 1ps) lane_clk = 1'b1;
      cycles++;
      #((period - high) * 1ps) lane_clk = 1'b0;
    end
  end

  // Samples
  function automatic logic [15:0] component(real value);
    int v;
    v = round_half_away(value);
    if (v > 32767) v = 32767;
    if (v < -32768) v = -32768;
    return v[15:0];
  endfunction

  // Tones at bin centres, tone_count of them tone_spacing bins apart, each
  // 2^(1/tone_ratio) above the one before. With symbol_length set, the
  // tones carry QPSK symbols of that many samples, which makes each bin's
  // power Gaussian-like, as for an OFDM carrier.
  function automatic logic [127:0] next_word();
    logic [127:0] w;
    real angle;
    real re;
    real im;
    real amplitude;
    real tone_re;
    real tone_im;
    for (int s = 0; s < 4; s++) begin
      if (symbol_length > 0 && sample_index % symbol_length == 0) begin
        symbol_re = source.range(0, 1) ? 0.70710678 : -0.70710678;
        symbol_im = source.range(0, 1) ? 0.70710678 : -0.70710678;
      end
      re = 0.0;
      im = 0.0;
      for (int t = 0; t < ((tone_amplitude == 0) ? 0 : (tone_count > 1) ? tone_count : 1); t++) begin
        angle = 2.0 * 3.14159265358979323846 * real'(tone_bin + t * tone_spacing) * real'(sample_index % 256) / 256.0;
        amplitude = (t == 0) ? real'(tone_amplitude) : real'(tone_amplitude) * $pow(2.0, real'(t) / real'(tone_ratio));
        tone_re = amplitude * $cos(angle);
        tone_im = amplitude * $sin(angle);
        if (symbol_length > 0) begin
          re = re + tone_re * symbol_re - tone_im * symbol_im;
          im = im + tone_re * symbol_im + tone_im * symbol_re;
        end else begin
          re = re + tone_re;
          im = im + tone_im;
        end
      end
      if (noise_amplitude > 0) begin
        re = re + real'(source.range(-noise_amplitude, noise_amplitude));
        im = im + real'(source.range(-noise_amplitude, noise_amplitude));
      end
      w[32 * s +: 16] = component(re);
      w[32 * s + 16 +: 16] = component(im);
      sample_index++;
    end
    return w;
  endfunction

  initial begin
    source = new(64'd1000 + LANE);
    words_sent = 0;
    lane_data = '0;
    lane_valid = 1'b0;
  end

  // The sample sequence starts again for each test of a run
  always @(restarts) begin
    source = new(64'd1000 + LANE);
    sample_index = 0;
    symbol_re = 1.0;
    symbol_im = 0.0;
  end

  // A word presented here is taken at the next rising edge. Words the lane
  // will not take (reset, overflow) stay out of the model and end the sequence.
  always @(posedge lane_clk) begin
    if (run) begin
      logic [127:0] w;
      w = next_word();
      lane_data <= w;
      lane_valid <= 1'b1;
      words_sent <= words_sent + 1;
      if (chk != null) begin
        if (accept) chk.lanes[LANE].push_word(w);
        else chk.lanes[LANE].abandon();
      end
    end else begin
      lane_valid <= 1'b0;
      if (chk != null) chk.lanes[LANE].gap();
    end
  end

endmodule
