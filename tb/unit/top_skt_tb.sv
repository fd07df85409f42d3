// ----------------------------------------------------------------------------
// top_skt_tb.sv : top level with stand-in lanes, registers and clocks
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module top_skt_tb;

  logic         core_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         lane_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         axi_clk_out;
  logic [15:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [15:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready = 1'b0;
  logic         irq;
  logic [63:0]  tdata;
  logic         tvalid;
  logic         tready = 1'b0;
  logic         tlast;
  logic [35:0]  scan_out;
  logic         test_mode = 1'b0;
  int           decision_edges = 0;
  int           root_edges = 0;

  always @(posedge u_top.decision_clk) decision_edges++;
  always @(posedge u_top.root_clk) root_edges++;

  always #0.34 core_clk = ~core_clk;
  always #5 scan_clk = ~scan_clk;
  always #2.0345 lane_clk = ~lane_clk;

  skt_top u_top (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .axi_rst_n (axi_rst_n), .axi_clk_out (axi_clk_out),
    .s_axil_awaddr (awaddr), .s_axil_awvalid (awvalid), .s_axil_awready (awready),
    .s_axil_wdata (wdata), .s_axil_wstrb (wstrb), .s_axil_wvalid (wvalid), .s_axil_wready (wready),
    .s_axil_bresp (bresp), .s_axil_bvalid (bvalid), .s_axil_bready (bready),
    .s_axil_araddr (araddr), .s_axil_arvalid (arvalid), .s_axil_arready (arready),
    .s_axil_rdata (rdata), .s_axil_rresp (rresp), .s_axil_rvalid (rvalid), .s_axil_rready (rready),
    .irq (irq), .m_axis_tdata (tdata), .m_axis_tvalid (tvalid), .m_axis_tready (tready), .m_axis_tlast (tlast),
    .lane_clk0 (lane_clk), .lane_rst_n0 (core_rst_n), .lane_data0 ('0), .lane_valid0 (1'b0),
    .lane_clk1 (lane_clk), .lane_rst_n1 (core_rst_n), .lane_data1 ('0), .lane_valid1 (1'b0),
    .lane_clk2 (lane_clk), .lane_rst_n2 (core_rst_n), .lane_data2 ('0), .lane_valid2 (1'b0),
    .lane_clk3 (lane_clk), .lane_rst_n3 (core_rst_n), .lane_data3 ('0), .lane_valid3 (1'b0),
    .lane_clk4 (lane_clk), .lane_rst_n4 (core_rst_n), .lane_data4 ('0), .lane_valid4 (1'b0),
    .lane_clk5 (lane_clk), .lane_rst_n5 (core_rst_n), .lane_data5 ('0), .lane_valid5 (1'b0),
    .lane_clk6 (lane_clk), .lane_rst_n6 (core_rst_n), .lane_data6 ('0), .lane_valid6 (1'b0),
    .lane_clk7 (lane_clk), .lane_rst_n7 (core_rst_n), .lane_data7 ('0), .lane_valid7 (1'b0),
    .scan_clk (scan_clk), .test_mode (test_mode), .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out));

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  // AXI4-Lite master
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    @(posedge axi_clk_out);
    #0.1;
    awaddr  = addr;
    wdata   = data;
    wstrb   = strb;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b1;
    do @(posedge axi_clk_out); while (!(awready && wready));
    #0.1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    while (!bvalid) @(posedge axi_clk_out);
    resp = bresp;
    @(posedge axi_clk_out);
    #0.1;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(posedge axi_clk_out);
    #0.1;
    araddr  = addr;
    arvalid = 1'b1;
    rready  = 1'b1;
    do @(posedge axi_clk_out); while (!arready);
    #0.1;
    arvalid = 1'b0;
    while (!rvalid) @(posedge axi_clk_out);
    data = rdata;
    resp = rresp;
    @(posedge axi_clk_out);
    #0.1;
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input logic [1:0] resp_value,
                             input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    check(data === value && resp === resp_value,
          $sformatf("%s: read %h got %h/%0d expected %h/%0d", what, addr, data, resp, value, resp_value));
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value, input logic [3:0] strb,
                              input logic [1:0] resp_value, input string what);
    logic [1:0] resp;
    axi_write(addr, value, strb, resp);
    check(resp === resp_value, $sformatf("%s: write %h resp %0d expected %0d", what, addr, resp, resp_value));
  endtask

  // axi_clk_out pulse watch
  realtime rise_time = 0;
  realtime high_time = 0;
  realtime period = 0;
  realtime last_rise = 0;
  int      pulses = 0;
  int      short_pulses = 0;

  always @(posedge axi_clk_out) begin
    period    = $realtime - last_rise;
    last_rise = $realtime;
    rise_time = $realtime;
    pulses++;
  end

  always @(negedge axi_clk_out) begin
    high_time = $realtime - rise_time;
    if (high_time < 0.33 || high_time > 0.35) short_pulses++;
  end

  // Record collection
  logic [63:0] beats [$];

  always @(posedge core_clk) begin
    if (tvalid && tready) beats.push_back(tdata);
  end

  function automatic logic [131:0] steady_item(input int bin_number, input int count, input int power);
    longint s1;
    longint s2;
    s1 = longint'(count) * power;
    s2 = longint'(count) * power * power;
    return {1'b0, 8'(bin_number), 11'(count), 35'(s1), 59'(s2), 18'(power >> 6)};
  endfunction

  initial begin
    logic [31:0] data;
    logic [1:0]  resp;
    realtime     assert_time;
    realtime     init_time;
    int          writes_before;

    repeat (20) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    axi_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);

    // Divided clock
    repeat (4) @(posedge axi_clk_out);
    check(period > 1.35 && period < 1.37, $sformatf("axi_clk_out period %0.3f", period));
    check(high_time > 0.33 && high_time < 0.35, $sformatf("axi_clk_out high %0.3f", high_time));

    // Reset values, other registers answer during initialization
    expect_read(16'h0000, 32'h534B5401, 2'b00, "ID");
    check(!u_top.init_done, "ID read answered before initialization ends");
    expect_read(16'h0004, 32'h0, 2'b00, "LANE_ENABLE reset");
    expect_read(16'h0008, 32'd64, 2'b00, "INT_LEN reset");
    expect_read(16'h000C, 32'd16, 2'b00, "POWER_SHIFT reset");
    expect_read(16'h0010, 32'h3000, 2'b00, "KURT_LO reset");
    expect_read(16'h0014, 32'h5000, 2'b00, "KURT_HI reset");
    expect_read(16'h0018, 32'h2000, 2'b00, "POWER_THR reset");
    expect_read(16'h001C, 32'd8, 2'b00, "LIMIT_SHIFT reset");
    expect_read(16'h0020, 32'd6, 2'b00, "FLOOR_STEP reset");
    expect_read(16'h0028, 32'd0, 2'b00, "DROPPED_RECORDS reset");
    expect_read(16'h002C, 32'd0, 2'b00, "IRQ_ENABLE reset");
    expect_read(16'h0030, 32'd0, 2'b00, "IRQ_STATUS reset");
    axi_read(16'h0024, data, resp);
    check(data[0] == 1'b0, "STATUS bit 0 low during initialization");

    // Floor access held until initialization
    axi_read(16'h8000 + 16'((3 * 256 + 7) * 8), data, resp);
    init_time = $realtime;
    check(u_top.init_done, "floor read answered only after initialization");
    check(data === 32'h0 && resp === 2'b00, $sformatf("floor entry after initialization %h", data));
    expect_read(16'h4000 + 16'((7 * 256 + 255) * 4), 32'hFFFF, 2'b00, "limit after initialization");
    axi_read(16'h0024, data, resp);
    check(data[0] == 1'b1, "STATUS bit 0 after initialization");

    // Register writes
    expect_write(16'h0004, 32'hFFFF_FF00, 4'hF, 2'b00, "LANE_ENABLE write");
    expect_read(16'h0004, 32'h0, 2'b00, "LANE_ENABLE upper bits ignored");
    expect_write(16'h0008, 32'd0, 4'hF, 2'b00, "INT_LEN write 0");
    expect_read(16'h0008, 32'd2, 2'b00, "INT_LEN 0 stores 2");
    expect_write(16'h0008, 32'd1, 4'hF, 2'b00, "INT_LEN write 1");
    expect_read(16'h0008, 32'd2, 2'b00, "INT_LEN 1 stores 2");
    expect_write(16'h0008, 32'hFFFF_FC00 | 32'd1023, 4'hF, 2'b00, "INT_LEN write 1023");
    expect_read(16'h0008, 32'd1023, 2'b00, "INT_LEN 1023");
    expect_write(16'h0008, 32'h400, 4'hF, 2'b00, "INT_LEN write 1024");
    expect_read(16'h0008, 32'd2, 2'b00, "INT_LEN field of 1024 is 0, stores 2");
    expect_write(16'h000C, 32'hFF, 4'hF, 2'b00, "POWER_SHIFT write");
    expect_read(16'h000C, 32'h1F, 2'b00, "POWER_SHIFT");
    expect_write(16'h0010, 32'hABCD_1234, 4'hF, 2'b00, "KURT_LO write");
    expect_read(16'h0010, 32'h1234, 2'b00, "KURT_LO");
    expect_write(16'h0014, 32'h0001_5678, 4'hF, 2'b00, "KURT_HI write");
    expect_read(16'h0014, 32'h5678, 2'b00, "KURT_HI");
    expect_write(16'h0018, 32'h9ABC, 4'hF, 2'b00, "POWER_THR write");
    expect_read(16'h0018, 32'h9ABC, 2'b00, "POWER_THR");
    expect_write(16'h001C, 32'h1F, 4'hF, 2'b00, "LIMIT_SHIFT write");
    expect_read(16'h001C, 32'hF, 2'b00, "LIMIT_SHIFT");
    expect_write(16'h0020, 32'h13, 4'hF, 2'b00, "FLOOR_STEP write");
    expect_read(16'h0020, 32'h3, 2'b00, "FLOOR_STEP");
    expect_write(16'h002C, 32'hFF, 4'hF, 2'b00, "IRQ_ENABLE write");
    expect_read(16'h002C, 32'h7, 2'b00, "IRQ_ENABLE");
    check(u_top.u_decision.kurt_lo == 16'h1234 && u_top.power_shift_q == 5'h1F, "configuration reaches the core");

    // SLVERR cases
    expect_write(16'h0010, 32'h1111, 4'h7, 2'b10, "partial strobe");
    expect_write(16'h0010, 32'h1111, 4'h0, 2'b10, "empty strobe");
    expect_read(16'h0010, 32'h1234, 2'b00, "partial strobe changed nothing");
    expect_write(16'h4000, 32'h1111, 4'h3, 2'b10, "partial strobe to LIMIT");
    expect_read(16'h4000, 32'hFFFF, 2'b00, "partial strobe to LIMIT changed nothing");
    expect_read(16'h0034, 32'h0, 2'b10, "unmapped 0x0034");
    expect_read(16'h003C, 32'h0, 2'b10, "unmapped 0x003C");
    expect_read(16'h0080, 32'h0, 2'b10, "unmapped 0x0080");
    expect_read(16'h0FFC, 32'h0, 2'b10, "unmapped 0x0FFC");
    expect_read(16'h3000, 32'h0, 2'b10, "unmapped 0x3000");
    expect_read(16'h6000, 32'h0, 2'b10, "unmapped 0x6000");
    expect_read(16'hC000, 32'h0, 2'b10, "unmapped 0xC000");
    expect_read(16'h0006, 32'h0, 2'b10, "unaligned 0x0006");
    expect_write(16'h0034, 32'h1, 4'hF, 2'b10, "unmapped write 0x0034");
    expect_write(16'hFFF0, 32'h1, 4'hF, 2'b10, "unmapped write 0xFFF0");
    expect_write(16'h0000, 32'h1, 4'hF, 2'b00, "ID write ignored");
    expect_read(16'h0000, 32'h534B5401, 2'b00, "ID unchanged");

    // Window writes
    writes_before = u_top.u_lane2.win_writes;
    expect_write(16'h1000 + 16'h800 + 16'(9 * 4), 32'h0000_BEEF, 4'hF, 2'b00, "window write to disabled lane 2");
    check(u_top.u_lane2.win_writes == writes_before + 1 && u_top.u_lane2.win_last_data == 16'hBEEF
          && u_top.win_addr_q == 8'd9, "window write performed before the response");
    expect_write(16'h0004, 32'h04, 4'hF, 2'b00, "enable lane 2");
    writes_before = u_top.u_lane2.win_writes;
    expect_write(16'h1000 + 16'h800, 32'h0000_1111, 4'hF, 2'b10, "window write to enabled lane 2");
    repeat (20) @(posedge core_clk);
    check(u_top.u_lane2.win_writes == writes_before, "no window write to an enabled lane");
    writes_before = u_top.u_lane7.win_writes;
    expect_write(16'h2C00 + 16'(255 * 4), 32'h0000_7777, 4'hF, 2'b00, "window write to lane 7");
    check(u_top.u_lane7.win_writes == writes_before + 1, "lane 7 window write");
    expect_read(16'h1000, 32'h0, 2'b00, "WINDOW reads zero");
    axi_read(16'h0024, data, resp);
    check(data[15:8] == 8'h04, $sformatf("STATUS parked field %h", data));

    // Limits
    expect_write(16'h4000 + 16'((3 * 256 + 5) * 4), 32'hFFFF_1234, 4'hF, 2'b00, "limit write lane 3 bin 5");
    expect_write(16'h4000 + 16'((4 * 256 + 5) * 4), 32'h0000_0042, 4'hF, 2'b00, "limit write lane 4 bin 5");
    expect_read(16'h4000 + 16'((3 * 256 + 5) * 4), 32'h1234, 2'b00, "limit lane 3 bin 5");
    expect_read(16'h4000 + 16'((4 * 256 + 5) * 4), 32'h0042, 2'b00, "limit lane 4 bin 5");
    expect_read(16'h4000 + 16'((2 * 256 + 5) * 4), 32'hFFFF, 2'b00, "limit lane 2 bin 5 kept");
    expect_read(16'h4000 + 16'((3 * 256 + 4) * 4), 32'hFFFF, 2'b00, "limit lane 3 bin 4 kept");

    // Floor entries, staging and snapshot
    expect_write(16'h8000 + 16'((1 * 256 + 9) * 8) + 16'd4, 32'hFFFF_F123, 4'hF, 2'b00, "floor word 1 staging");
    expect_write(16'h8000 + 16'((1 * 256 + 9) * 8), 32'hFFAB_CDEF, 4'hF, 2'b00, "floor word 0 write");
    expect_write(16'h8000 + 16'((1 * 256 + 10) * 8) + 16'd4, 32'h0000_0456, 4'hF, 2'b00, "floor word 1 staging");
    expect_write(16'h8000 + 16'((1 * 256 + 10) * 8), 32'h0012_3456, 4'hF, 2'b00, "floor word 0 write");
    expect_read(16'h8000 + 16'((1 * 256 + 9) * 8), 32'h07AB_CDEF, 2'b00, "floor word 0 read");
    expect_read(16'h8000 + 16'((1 * 256 + 9) * 8) + 16'd4, 32'h123, 2'b00, "floor word 1 of snapshot");
    expect_read(16'h8000 + 16'((1 * 256 + 10) * 8), 32'h0012_3456, 2'b00, "second floor word 0 read");
    expect_read(16'h8000 + 16'((1 * 256 + 9) * 8) + 16'd4, 32'h456, 2'b00, "word 1 follows the last snapshot");
    expect_write(16'h8000 + 16'((1 * 256 + 9) * 8) + 16'd4, 32'h0000_0999, 4'hF, 2'b00, "staging only");
    expect_read(16'h8000 + 16'((1 * 256 + 9) * 8), 32'h07AB_CDEF, 2'b00, "staging alone writes nothing");
    expect_read(16'h8000 + 16'((1 * 256 + 9) * 8) + 16'd4, 32'h123, 2'b00, "duty unchanged by staging");

    // Write and read presented together
    @(posedge axi_clk_out);
    #0.1;
    awaddr  = 16'h0018;
    wdata   = 32'h0000_4321;
    wstrb   = 4'hF;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b1;
    araddr  = 16'h0018;
    arvalid = 1'b1;
    rready  = 1'b1;
    fork
      begin
        do @(posedge axi_clk_out); while (!(awready && wready));
        #0.1;
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
      begin
        do @(posedge axi_clk_out); while (!arready);
        #0.1;
        arvalid = 1'b0;
        while (!rvalid) @(posedge axi_clk_out);
        check(rdata == 32'h4321, $sformatf("write before read, read %h", rdata));
      end
    join
    @(posedge axi_clk_out);
    #0.1;
    bready = 1'b0;
    rready = 1'b0;

    // Records: 300 occupied bins on lane 0 with the stream held off, then a sweep end
    expect_write(16'h0030, 32'h7, 4'hF, 2'b00, "IRQ_STATUS clear");
    for (int k = 0; k < 300; k++) begin
      u_top.u_lane0.push_item(1'b0, steady_item(k % 256, 8, 1000));
    end
    u_top.u_lane0.push_item(1'b1, {1'b1, 99'd0, 32'hCAFE_0001});
    repeat (3000) @(posedge core_clk);
    expect_read(16'h0028, 32'd45, 2'b00, "DROPPED_RECORDS after overflow");
    expect_read(16'h0030, 32'h1, 2'b00, "IRQ_STATUS record dropped only");
    check(irq === 1'b1, "irq high with record dropped enabled");
    expect_write(16'h0030, 32'h1, 4'hF, 2'b00, "IRQ_STATUS W1C");
    expect_read(16'h0030, 32'h0, 2'b00, "IRQ_STATUS cleared");
    repeat (4) @(posedge axi_clk_out);
    check(irq === 1'b0, "irq low after clear");
    expect_write(16'h0028, 32'h0, 4'hF, 2'b00, "DROPPED_RECORDS clear");
    expect_read(16'h0028, 32'h0, 2'b00, "DROPPED_RECORDS cleared");
    tready = 1'b1;
    repeat (2000) @(posedge core_clk);
    check(beats.size() == 512, $sformatf("beats received %0d", beats.size()));
    if (beats.size() == 512) begin
      check(beats[0] == {4'd1, 3'd0, 8'd0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 11'd8, 12'd1, 18'(1000 >> 6), 3'd0},
            $sformatf("first bin record %h", beats[0]));
      check(beats[1] == {35'd8000, 26'd0, 1'b0, 2'b0}, $sformatf("first bin record beat 1 %h", beats[1]));
    end
    u_top.u_lane0.push_item(1'b1, {1'b0, 99'd0, 32'hCAFE_0002});
    repeat (200) @(posedge core_clk);
    check(beats.size() == 514, "sweep record after draining");
    if (beats.size() == 514) begin
      check(beats[512] == {4'd2, 3'd0, 1'b0, 16'd1, 16'd45, 24'd0}, $sformatf("sweep record %h", beats[512]));
      check(beats[513] == {32'hCAFE_0002, 32'd0}, $sformatf("sweep record beat 1 %h", beats[513]));
    end
    expect_read(16'h0030, 32'h4, 2'b00, "IRQ_STATUS end of sweep");

    // Lane status
    axi_read(16'h0040 + 16'd12, data, resp);
    check(data > 32'd1000 && resp == 2'b00, $sformatf("LANE_FRAMES 3 %0d", data));
    force u_top.u_lane6.stat_dropped = 8'd3;
    repeat (6) @(posedge core_clk);
    expect_read(16'h0060 + 16'd24, 32'd3, 2'b00, "LANE_DROPPED 6");
    axi_read(16'h0024, data, resp);
    check(data[23:16] == 8'h40, $sformatf("STATUS lost field %h", data));
    expect_read(16'h0030, 32'h6, 2'b00, "IRQ_STATUS ingest words lost");
    release u_top.u_lane6.stat_dropped;

    // Core reset alone
    expect_write(16'h0004, 32'h81, 4'hF, 2'b00, "enable lanes 0 and 7");
    expect_write(16'h8000 + 16'((2 * 256 + 1) * 8), 32'h0400_0011, 4'hF, 2'b00, "floor write before core reset");
    @(posedge core_clk);
    #0.2;
    assert_time = $realtime;
    core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    check(last_rise - assert_time < 3 * 0.68 && short_pulses == 0,
          $sformatf("axi_clk_out stops %0.3f ns after core reset, short pulses %0d", last_rise - assert_time, short_pulses));
    #0.1;
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    expect_read(16'h0004, 32'h81, 2'b00, "LANE_ENABLE kept over core reset");
    expect_read(16'h8000 + 16'((2 * 256 + 1) * 8), 32'h0, 2'b00, "floor entry unseeded after core reset");

    // Register-file reset alone
    @(posedge core_clk);
    axi_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    axi_rst_n = 1'b1;
    repeat (6) @(posedge core_clk);
    expect_read(16'h0004, 32'h0, 2'b00, "LANE_ENABLE after axi reset");
    expect_read(16'h0010, 32'h3000, 2'b00, "KURT_LO after axi reset");
    expect_read(16'h4000 + 16'((3 * 256 + 5) * 4), 32'hFFFF, 2'b00, "limit after both resets");
    expect_write(16'h8000 + 16'((1 * 256 + 9) * 8), 32'h0400_0001, 4'hF, 2'b00, "floor write, staging reset");
    expect_read(16'h8000 + 16'((1 * 256 + 9) * 8) + 16'd4, 32'h0, 2'b00, "word 1 before a snapshot after reset");
    expect_read(16'h8000 + 16'((1 * 256 + 9) * 8), 32'h0400_0001, 2'b00, "floor word 0");
    expect_read(16'h8000 + 16'((1 * 256 + 9) * 8) + 16'd4, 32'h0, 2'b00, "staged duty 0 after axi reset");

    check(scan_out[35:32] == 4'd0, "top scan outputs tied low");

    // Decision clock stops when idle and wakes for an access
    repeat (50) @(posedge core_clk);
    decision_edges = 0;
    repeat (50) @(posedge core_clk);
    check(decision_edges == 0 && !u_top.decision_gate_en, $sformatf("decision clock idle, %0d edges", decision_edges));
    expect_read(16'h4000, 32'hFFFF, 2'b00, "limit read wakes the decision clock");
    check(decision_edges > 0, "decision clock ran for the access");

    // Shift mode: scan_clk at the root and every gate open
    test_mode = 1'b1;
    #1;
    root_edges = 0;
    decision_edges = 0;
    #100;
    check(root_edges == 10 && decision_edges == 10, $sformatf("shift mode edges root %0d decision %0d", root_edges, decision_edges));
    test_mode = 1'b0;
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS top_skt_tb");
    else $display("FAIL top_skt_tb");
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
