// ----------------------------------------------------------------------------
// skt_xcheck_tb.sv : four-state check of control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module skt_xcheck_tb;

  localparam real CORE_PERIOD = 0.680;
  localparam real LANE_PERIOD = 4.069;
  localparam int  CHECK_CYCLES = 6000;

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          axi_rst_n = 1'b1;
  logic          axi_clk_out;
  logic [15:0]   s_axil_awaddr = '0;
  logic          s_axil_awvalid = 1'b0;
  logic          s_axil_awready;
  logic [31:0]   s_axil_wdata = 'x;
  logic [3:0]    s_axil_wstrb = 'x;
  logic          s_axil_wvalid = 1'b0;
  logic          s_axil_wready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_bvalid;
  logic          s_axil_bready = 1'b1;
  logic [15:0]   s_axil_araddr = '0;
  logic          s_axil_arvalid = 1'b0;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic          s_axil_rready = 1'b1;
  logic          irq;
  logic [63:0]   m_axis_tdata;
  logic          m_axis_tvalid;
  logic          m_axis_tready = 1'b1;
  logic          m_axis_tlast;
  logic [7:0]    lane_clk = '0;
  logic [7:0]    lane_rst_n = '1;
  logic [127:0]  lane_data = 'x;
  logic [7:0]    lane_valid = '0;
  logic          scan_clk = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [35:0]   scan_in = 'x;
  logic [35:0]   scan_out;

  // Clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_clk
    initial begin
      #(0.37 * lane);
      forever #(LANE_PERIOD / 2.0) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  skt_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .axi_clk_out    (axi_clk_out),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .lane_clk0      (lane_clk[0]),
    .lane_clk1      (lane_clk[1]),
    .lane_clk2      (lane_clk[2]),
    .lane_clk3      (lane_clk[3]),
    .lane_clk4      (lane_clk[4]),
    .lane_clk5      (lane_clk[5]),
    .lane_clk6      (lane_clk[6]),
    .lane_clk7      (lane_clk[7]),
    .lane_rst_n0    (lane_rst_n[0]),
    .lane_rst_n1    (lane_rst_n[1]),
    .lane_rst_n2    (lane_rst_n[2]),
    .lane_rst_n3    (lane_rst_n[3]),
    .lane_rst_n4    (lane_rst_n[4]),
    .lane_rst_n5    (lane_rst_n[5]),
    .lane_rst_n6    (lane_rst_n[6]),
    .lane_rst_n7    (lane_rst_n[7]),
    .lane_data0     (lane_data),
    .lane_data1     (lane_data),
    .lane_data2     (lane_data),
    .lane_data3     (lane_data),
    .lane_data4     (lane_data),
    .lane_data5     (lane_data),
    .lane_data6     (lane_data),
    .lane_data7     (lane_data),
    .lane_valid0    (lane_valid[0]),
    .lane_valid1    (lane_valid[1]),
    .lane_valid2    (lane_valid[2]),
    .lane_valid3    (lane_valid[3]),
    .lane_valid4    (lane_valid[4]),
    .lane_valid5    (lane_valid[5]),
    .lane_valid6    (lane_valid[6]),
    .lane_valid7    (lane_valid[7]),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Control outputs
  logic [13:0] control;
  assign control = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                    s_axil_arready, s_axil_rvalid, s_axil_rresp, irq,
                    m_axis_tvalid, m_axis_tlast, axi_clk_out, |scan_out};

  // Reset sequence and check
  int unknown_cycles = 0;

  // The resets fall before the first clock edge, as at power-up, so that the
  // reset synchronizers see an edge of their asynchronous input.
  initial begin
    #0.05;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    lane_rst_n = '0;
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    axi_rst_n = 1'b1;
    lane_rst_n = '1;
    repeat (8) @(posedge core_clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      if ($isunknown(control)) begin
        if (unknown_cycles < 5) begin
          $display("unknown control output at cycle %0d: %b", cycle, control);
        end
        unknown_cycles++;
      end
    end
    if (unknown_cycles != 0) begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
      $error("unknown control output after reset");
    end else begin
      $display("XCHECK PASS: no unknown control output in %0d cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
