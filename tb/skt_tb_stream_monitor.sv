// ----------------------------------------------------------------------------
// skt_tb_stream_monitor.sv : AXI4-Stream record sink and checker feed
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module skt_tb_stream_monitor (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  int          ready_mode,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready,
  output longint      beats,
  output longint      stall_cycles
);

  import skt_tb_pkg::*;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  logic [63:0] first_beat;
  bit          have_first;
  int          random_state = 7;

  initial begin
    tready = 1'b0;
    beats = 0;
    stall_cycles = 0;
    have_first = 0;
  end

  // tvalid and tdata change at the rising edge, so the falling edge sees the
  // values of the next rising edge, where the beat moves if tready is high.
  always @(negedge core_clk) begin
    bit next_ready;
    case (ready_mode)
      READY_LOW:    next_ready = 1'b0;
      READY_RANDOM: begin
        random_state = random_state * 1103515245 + 12345;
        next_ready = ((random_state >>> 16) & 3) != 0;
      end
      default:      next_ready = 1'b1;
    endcase
    if (!core_rst_n) begin
      have_first = 0;
      next_ready = 1'b0;
    end else if (tvalid && !next_ready) begin
      stall_cycles++;
    end else if (tvalid && next_ready) begin
      beats++;
      if (!have_first) begin
        if (tlast) bench_fail($sformatf("record beat 0 with tlast high: %h", tdata));
        first_beat = tdata;
        have_first = 1;
      end else begin
        if (!tlast) bench_fail($sformatf("record beat 1 with tlast low: %h", tdata));
        have_first = 0;
        if (chk != null) chk.on_record(first_beat, tdata);
      end
    end
    tready = next_ready;
  end

endmodule
