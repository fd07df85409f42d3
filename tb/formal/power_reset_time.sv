// ----------------------------------------------------------------------------
// power_reset_time.sv : core_clk and the step counters of the power-reset proof
// ----------------------------------------------------------------------------
// Read with read_verilog -formal, which has the solver's global clock; the
// harness (power_reset.sv) is read with slang for its hierarchical names and
// takes these as a black box.
module power_reset_time (
  input            core_rst_n,
  input            clk_gated,
  input            rst_n,
  output reg       core_clk,
  output reg       first_step,
  output reg       core_rst_q,
  output reg [4:0] low_edges,
  output reg [3:0] reset_edges
);

  initial begin
    core_clk    = 1'b0;
    first_step  = 1'b1;
    core_rst_q  = 1'b0;
    low_edges   = 5'd0;
    reset_edges = 4'd0;
  end

  // core_clk toggles at every step of the solver's time, so it never stops
  always @($global_clock) begin
    core_clk   <= !core_clk;
    first_step <= 1'b0;
    core_rst_q <= core_rst_n;
  end

  // Rising edges of core_clk at which core_rst_n was low, since it fell
  // (saturating): an edge counts in the step in which core_clk is high
  always @($global_clock) begin
    if (core_rst_n) begin
      low_edges <= 5'd0;
    end else if (core_clk && low_edges != 5'd31) begin
      low_edges <= low_edges + 5'd1;
    end
  end

  // Edges of lane 3's gated clock at which its flops saw rst_n low, since
  // rst_n fell (saturating). A flop samples rst_n as it stood in the step
  // before its edge.
  reg clk_gated_q;
  reg rst_n_q;

  initial begin
    clk_gated_q = 1'b0;
    rst_n_q     = 1'b0;
  end

  always @($global_clock) begin
    clk_gated_q <= clk_gated;
    rst_n_q     <= rst_n;
    if (rst_n) begin
      reset_edges <= 4'd0;
    end else if (clk_gated && !clk_gated_q && !rst_n_q && reset_edges != 4'd15) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

endmodule
