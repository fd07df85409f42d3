// ----------------------------------------------------------------------------
// skt_clock_root.sv : clock mux, AXI divider and regional gates
// ----------------------------------------------------------------------------
module skt_clock_root (
  input  logic       core_clk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       core_rst_n,
  input  logic [7:0] lane_gate_en,
  input  logic       decision_gate_en,
  output logic       root_clk,
  output logic       axi_clk,
  output logic       axi_clk_out,
  output logic [7:0] lane_clk_free,
  output logic [7:0] lane_clk_gated,
  output logic       decision_clk
);

  logic reset_meta;
  logic reset_seen;
  logic divider_rst_n;
  logic axi_toggle;

  // Root select
  skt_clock_mux u_root_mux (
    .clk_a    (core_clk),
    .clk_b    (scan_clk),
    .select_b (test_mode),
    .clk_out  (root_clk)
  );

  // Divider for axi_clk
  // The toggle flop is cleared from its own reset copy, synchronized on both
  // edges, so that the gate never cuts an axi_clk pulse short.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge root_clk) begin
    reset_meta <= core_rst_n;
    reset_seen <= reset_meta;
  end
  /* verilator lint_on SYNCASYNCNET */

  // In scan shift the divider's clear follows core_rst_n, like the outputs
  // of the other reset synchronizers, through the same kit-cell select.
  logic normal_mode;

  INVx2_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (normal_mode)
  );

  AO22x2_ASAP7_75t_R u_divider_bypass (
    .A1 (reset_seen),
    .A2 (normal_mode),
    .B1 (core_rst_n),
    .B2 (test_mode),
    .Y  (divider_rst_n)
  );

  always_ff @(posedge root_clk) begin
    if (!divider_rst_n) begin
      axi_toggle <= 1'b0;
    end else begin
      axi_toggle <= ~axi_toggle;
    end
  end

  skt_clock_gate u_axi_gate (
    .clk         (root_clk),
    .enable      (axi_toggle),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  skt_clock_buf u_axi_out_buf (
    .clk_in  (axi_clk),
    .clk_out (axi_clk_out)
  );

  // Lane regional gates
  skt_clock_gate u_lane_gate0 (.clk(root_clk), .enable(lane_gate_en[0]), .test_enable(test_mode), .gated_clk(lane_clk_gated[0]));
  skt_clock_gate u_lane_gate1 (.clk(root_clk), .enable(lane_gate_en[1]), .test_enable(test_mode), .gated_clk(lane_clk_gated[1]));
  skt_clock_gate u_lane_gate2 (.clk(root_clk), .enable(lane_gate_en[2]), .test_enable(test_mode), .gated_clk(lane_clk_gated[2]));
  skt_clock_gate u_lane_gate3 (.clk(root_clk), .enable(lane_gate_en[3]), .test_enable(test_mode), .gated_clk(lane_clk_gated[3]));
  skt_clock_gate u_lane_gate4 (.clk(root_clk), .enable(lane_gate_en[4]), .test_enable(test_mode), .gated_clk(lane_clk_gated[4]));
  skt_clock_gate u_lane_gate5 (.clk(root_clk), .enable(lane_gate_en[5]), .test_enable(test_mode), .gated_clk(lane_clk_gated[5]));
  skt_clock_gate u_lane_gate6 (.clk(root_clk), .enable(lane_gate_en[6]), .test_enable(test_mode), .gated_clk(lane_clk_gated[6]));
  skt_clock_gate u_lane_gate7 (.clk(root_clk), .enable(lane_gate_en[7]), .test_enable(test_mode), .gated_clk(lane_clk_gated[7]));

  // Lane free branches
  // Always-enabled gates of the same cell, so that both lane clock pins
  // see the same insertion delay.
  skt_clock_gate u_free_gate0 (.clk(root_clk), .enable(1'b1), .test_enable(test_mode), .gated_clk(lane_clk_free[0]));
  skt_clock_gate u_free_gate1 (.clk(root_clk), .enable(1'b1), .test_enable(test_mode), .gated_clk(lane_clk_free[1]));
  skt_clock_gate u_free_gate2 (.clk(root_clk), .enable(1'b1), .test_enable(test_mode), .gated_clk(lane_clk_free[2]));
  skt_clock_gate u_free_gate3 (.clk(root_clk), .enable(1'b1), .test_enable(test_mode), .gated_clk(lane_clk_free[3]));
  skt_clock_gate u_free_gate4 (.clk(root_clk), .enable(1'b1), .test_enable(test_mode), .gated_clk(lane_clk_free[4]));
  skt_clock_gate u_free_gate5 (.clk(root_clk), .enable(1'b1), .test_enable(test_mode), .gated_clk(lane_clk_free[5]));
  skt_clock_gate u_free_gate6 (.clk(root_clk), .enable(1'b1), .test_enable(test_mode), .gated_clk(lane_clk_free[6]));
  skt_clock_gate u_free_gate7 (.clk(root_clk), .enable(1'b1), .test_enable(test_mode), .gated_clk(lane_clk_free[7]));

  // Decision gate
  skt_clock_gate u_decision_gate (
    .clk         (root_clk),
    .enable      (decision_gate_en),
    .test_enable (test_mode),
    .gated_clk   (decision_clk)
  );

endmodule
