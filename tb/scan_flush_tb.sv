// ----------------------------------------------------------------------------
// scan_flush_tb.sv : scan shift flush of a routed netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module scan_flush_tb;

  import scan_flush_level::LEVEL;

  localparam real SCAN_PERIOD = 10.0;
  localparam int  PORTS       = (LEVEL == "skt_top") ? 36 : 4;

  logic             scan_clk = 1'b0;
  logic             test_mode = 1'b1;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  int               shift_cycles;
  int               min_window;
  bit               sent [PORTS][];
  logic             seen [PORTS][];

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // ==========================================================================
  // Level under test
  // ==========================================================================

  // Every clock of the level carries scan_clk in shift, resets are held
  // released and functional inputs are held at 0.
  if (LEVEL == "skt_top") begin : g_top
    skt_top dut (
      .core_clk       (1'b0),
      .core_rst_n     (1'b1),
      .axi_rst_n      (1'b1),
      .axi_clk_out    (),
      .scan_clk       (scan_clk),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in),
      .scan_out       (scan_out),
      .s_axil_awaddr  ('0),
      .s_axil_awvalid (1'b0),
      .s_axil_awready (),
      .s_axil_wdata   ('0),
      .s_axil_wstrb   ('0),
      .s_axil_wvalid  (1'b0),
      .s_axil_wready  (),
      .s_axil_bresp   (),
      .s_axil_bvalid  (),
      .s_axil_bready  (1'b0),
      .s_axil_araddr  ('0),
      .s_axil_arvalid (1'b0),
      .s_axil_arready (),
      .s_axil_rdata   (),
      .s_axil_rresp   (),
      .s_axil_rvalid  (),
      .s_axil_rready  (1'b0),
      .irq            (),
      .m_axis_tdata   (),
      .m_axis_tvalid  (),
      .m_axis_tready  (1'b0),
      .m_axis_tlast   (),
      .lane_clk0      (1'b0),
      .lane_clk1      (1'b0),
      .lane_clk2      (1'b0),
      .lane_clk3      (1'b0),
      .lane_clk4      (1'b0),
      .lane_clk5      (1'b0),
      .lane_clk6      (1'b0),
      .lane_clk7      (1'b0),
      .lane_rst_n0    (1'b1),
      .lane_rst_n1    (1'b1),
      .lane_rst_n2    (1'b1),
      .lane_rst_n3    (1'b1),
      .lane_rst_n4    (1'b1),
      .lane_rst_n5    (1'b1),
      .lane_rst_n6    (1'b1),
      .lane_rst_n7    (1'b1),
      .lane_data0     ('0),
      .lane_data1     ('0),
      .lane_data2     ('0),
      .lane_data3     ('0),
      .lane_data4     ('0),
      .lane_data5     ('0),
      .lane_data6     ('0),
      .lane_data7     ('0),
      .lane_valid0    (1'b0),
      .lane_valid1    (1'b0),
      .lane_valid2    (1'b0),
      .lane_valid3    (1'b0),
      .lane_valid4    (1'b0),
      .lane_valid5    (1'b0),
      .lane_valid6    (1'b0),
      .lane_valid7    (1'b0)
    );
  end else begin : g_lane
    skt_lane dut (
      .core_clk_free   (scan_clk),
      .core_clk_gated  (scan_clk),
      .lane_clk        (scan_clk),
      .core_rst_n      (1'b1),
      .lane_rst_n      (1'b1),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .scan_in         (scan_in),
      .scan_out        (scan_out),
      .cfg_enable      (1'b0),
      .cfg_int_len     ('0),
      .cfg_power_shift ('0),
      .cfg_win_req     (1'b0),
      .cfg_win_addr    ('0),
      .cfg_win_data    ('0),
      .stat_win_ack    (),
      .stat_parked     (),
      .stat_dropped    (),
      .stat_lost       (),
      .stat_frames     (),
      .gate_en         (),
      .lane_data       ('0),
      .lane_valid      (1'b0),
      .rd_valid        (),
      .rd_ready        (1'b0),
      .rd_data         (),
      .rd_last         ()
    );
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_in changes at the falling edge and scan_out is sampled a quarter
  // period later, so a chain of N flops shows each bit N samples on.
  task automatic shift();
    for (int port = 0; port < PORTS; port++) begin
      sent[port] = new[shift_cycles];
      seen[port] = new[shift_cycles];
    end
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge scan_clk);
      for (int port = 0; port < PORTS; port++) begin
        sent[port][cycle] = 1'($urandom_range(1));
        scan_in[port] = sent[port][cycle];
      end
      #(SCAN_PERIOD / 4.0);
      for (int port = 0; port < PORTS; port++) begin
        seen[port][cycle] = scan_out[port];
      end
    end
  endtask

  // ==========================================================================
  // Delay search
  // ==========================================================================

  // The shortest delay and polarity at which every sample from the delay on
  // equals the bit sent that many cycles before; a wrong guess fails within
  // a few samples on random data. Delays that leave fewer than min_window
  // samples are not tried, because a short window matches by chance.
  function automatic bit reproduces(int port, int source, int delay, bit inverted);
    for (int cycle = delay; cycle < shift_cycles; cycle++) begin
      if (seen[port][cycle] !== (sent[source][cycle - delay] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit search(int port, int source, output int length, output bit inverted);
    for (int delay = 0; delay <= shift_cycles - min_window; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (reproduces(port, source, delay, 1'(polarity))) begin
          length = delay;
          inverted = 1'(polarity);
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // A port that does not carry its own input is tried against the others,
  // to tell a crossed chain from a stuck or broken one.
  task automatic measure(int port, output int unmatched);
    int length;
    bit inverted;

    unmatched = 0;
    if (search(port, port, length, inverted)) begin
      $display("CHAIN %0d length %0d inverted %0d window %0d", port, length, inverted, shift_cycles - length);
      return;
    end
    unmatched = 1;
    for (int source = 0; source < PORTS; source++) begin
      if (source != port && search(port, source, length, inverted)) begin
        $display("CHAIN %0d from %0d length %0d inverted %0d window %0d",
                 port, source, length, inverted, shift_cycles - length);
        $error("scan_out[%0d] carries scan_in[%0d]", port, source);
        return;
      end
    end
    $display("CHAIN %0d none", port);
    $error("scan_out[%0d] reproduces no scan_in", port);
  endtask

  initial begin
    int unmatched;
    int failed;

    if (!$value$plusargs("shift_cycles=%d", shift_cycles) || !$value$plusargs("min_window=%d", min_window)) begin
      $fatal(1, "+shift_cycles and +min_window are required");
    end
    $display("FLUSH %s ports %0d shift %0d window %0d", LEVEL, PORTS, shift_cycles, min_window);

    shift();

    failed = 0;
    for (int port = 0; port < PORTS; port++) begin
      measure(port, unmatched);
      failed += unmatched;
    end
    $display("FLUSH DONE %0d of %0d ports unmatched", failed, PORTS);
    $finish;
  end

endmodule
