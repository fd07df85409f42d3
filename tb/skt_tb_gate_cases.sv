// ----------------------------------------------------------------------------
// skt_tb_gate_cases.sv : gated clock timing and test-mode reset cases
// ----------------------------------------------------------------------------
// Included in the body of skt_tb.

  // ==========================================================================
  // Test-mode ports
  // ==========================================================================
  // In test mode every flop runs on scan_clk, axi_clk included, and every
  // reset synchronizer passes its port straight through, so lane timing
  // shows at the AXI4-Lite port cycle for cycle. Handshakes are taken from
  // the port at each scan_clk edge.
  longint      scan_cycle = 0;
  longint      read_taken [$];
  longint      read_cycles [$];
  logic [31:0] read_words [$];
  longint      write_answer = -1;

  always @(posedge scan_clk) begin
    scan_cycle <= scan_cycle + 1;
    if (test_mode) begin
      if (s_axil_arvalid && s_axil_arready) read_taken.push_back(scan_cycle);
      if (s_axil_rvalid && s_axil_rready && read_taken.size() != 0) begin
        read_cycles.push_back(read_taken.pop_front());
        read_words.push_back(s_axil_rdata);
      end
      if (s_axil_bvalid && write_answer < 0) write_answer = scan_cycle;
    end
  end

  task automatic scan_cycles(input int count);
    repeat (count) @(posedge scan_clk);
  endtask

  // Every reset held, scan_clk running, test_mode high and scan_en low.
  // test_mode changes while core_clk and scan_clk are both low, so that the
  // root select makes no short pulse.
  task automatic enter_test_mode();
    #(20.0);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    lane_rst_n = '0;
    @(negedge core_clk);
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_clock_on = 1;
    fork
      while (scan_clock_on || scan_clk) #(5.0) scan_clk = ~scan_clk;
    join_none
    scan_cycles(8);
  endtask

  task automatic leave_test_mode();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    lane_rst_n = '0;
    scan_cycles(2);
    scan_clock_on = 0;
    #(20.0);
    @(negedge core_clk);
    test_mode = 1'b0;
  endtask

  // ==========================================================================
  // gate_timing
  // ==========================================================================
  // Lane 0 is enabled and given about 40 words as every lane's core logic is
  // released, so it primes directly after its initialization pass and then
  // has nothing more to do. Lane 1 is disabled and receives a window write
  // that waits for its initialization pass. Cycle n is the scan_clk period
  // that starts with the nth rising edge after the release of core_rst_n.
  localparam int PASS_CYCLES   = 128;
  localparam int INIT_LAST     = PASS_CYCLES;
  localparam int PRIME_LAST    = INIT_LAST + PASS_CYCLES;
  localparam int WINDOW_ACK    = 16;
  localparam int PRIME_PARK    = 187;
  localparam int ACK_ANSWER    = 4;
  localparam int STATUS_AGE    = 2;
  localparam int WINDOW_ANSWER = INIT_LAST + WINDOW_ACK + ACK_ANSWER;
  localparam int PARK_CYCLE    = PRIME_LAST + PRIME_PARK;
  localparam int GATE_WORDS    = 40;

  // Lane cycles that STATUS reads sample: before the fall of gate_en, the
  // last cycle before it, and after it. Reads follow each other every six
  // cycles.
  localparam int PARK_PROBES [3] = '{PARK_CYCLE - 7, PARK_CYCLE - 1, PARK_CYCLE + 5};

  task automatic test_gate_timing();
    logic [1:0]  resp;
    logic [31:0] status;
    realtime     accepted;
    realtime     answered;
    longint      release_cycle;
    longint      sampled;
    watchdog_cycles = 80000;
    enter_test_mode();
    axi_rst_n = 1'b1;
    lane_rst_n = '1;
    scan_cycles(4);
    chk.track[0] = UNCHECKED;
    lane_mask = 8'h01;
    wr(LANE_ENABLE, lane_mask);
    lane_accept[0] = 0;
    read_taken.delete();
    read_cycles.delete();
    read_words.delete();
    write_answer = -1;

    @(negedge scan_clk);
    core_rst_n = 1'b1;
    release_cycle = scan_cycle;
    lane_run[0] = 1;

    fork
      begin
        axil_write(WINDOW + 16'h0400 + 16'd20, 32'h0000_1234, 4'hF, resp, accepted, answered);
        if (resp != OKAY) bench_fail($sformatf("test mode: window write to lane 1 answered %0d", resp));
      end
      begin
        scan_cycles(GATE_WORDS);
        lane_run[0] = 0;
      end
      begin
        while (scan_cycle < release_cycle + PARK_PROBES[0]) @(posedge scan_clk);
        foreach (PARK_PROBES[i]) rd(STATUS, status);
      end
    join

    // Window write made as the initialization pass leaves lane 1's window
    if (write_answer - release_cycle != WINDOW_ANSWER)
      bench_fail($sformatf("test mode: window write to lane 1 answered in cycle %0d, expected %0d",
                           write_answer - release_cycle, WINDOW_ANSWER));

    // Lane 0 parks a fixed time after its priming pass
    if (read_cycles.size() != $size(PARK_PROBES)) bench_fail("test mode: STATUS reads lost");
    foreach (read_cycles[i]) begin
      sampled = read_cycles[i] - release_cycle - STATUS_AGE;
      if (sampled != PARK_PROBES[i])
        bench_fail($sformatf("test mode: STATUS read %0d samples cycle %0d, not %0d", i, sampled, PARK_PROBES[i]));
      else if (read_words[i][8] != (sampled >= PARK_CYCLE))
        bench_fail($sformatf("test mode: lane 0 parked bit %b in cycle %0d, gate_en falls in cycle %0d after its priming pass",
                             read_words[i][8], sampled, PARK_CYCLE));
    end
    leave_test_mode();
    finish($sformatf("gate_timing: window write answered in cycle %0d, lane 0 parked from cycle %0d",
                     WINDOW_ANSWER, PARK_CYCLE));
  endtask

  // ==========================================================================
  // reset_bypass
  // ==========================================================================
  // With scan_en low the design captures as in function, so each reset
  // port must act and release at once through its synchronizer's bypass.
  localparam int BYPASS_INIT_CYCLES = 400;

  task automatic expect_parked(input logic [7:0] expected, input string when);
    logic [31:0] status;
    rd(STATUS, status);
    if (status[15:8] != expected)
      bench_fail($sformatf("test mode, %s: STATUS 0x%08h shows lanes %b parked, expected %b",
                           when, status, status[15:8], expected));
  endtask

  task automatic test_reset_bypass();
    logic [31:0] data;
    watchdog_cycles = 80000;
    enter_test_mode();

    // Register file alone out of reset
    axi_rst_n = 1'b1;
    lane_rst_n = '1;
    scan_cycles(4);
    expect_parked(8'h00, "core_rst_n held");

    // Lanes released: the initialization pass runs and every lane parks
    core_rst_n = 1'b1;
    scan_cycles(BYPASS_INIT_CYCLES);
    expect_parked(8'hFF, "core_rst_n released");

    // Ingest reset of lane 0 with its FIFO overflowing
    chk.track[0] = UNCHECKED;
    wr(LANE_ENABLE, 32'h01);
    lane_accept[0] = 0;
    lane_run[0] = 1;
    scan_cycles(200);
    rd(LANE_DROPPED, data);
    if (data[7:0] == 0) bench_fail("test mode: lane 0 lost no word with its FIFO read at a quarter of the write rate");
    lane_rst_n[0] = 1'b0;
    scan_cycles(4);
    expect_read(LANE_DROPPED, 0, "test mode, lane_rst_n0 held: LANE_DROPPED 0");
    lane_run[0] = 0;
    lane_rst_n[0] = 1'b1;

    // Register file reset
    axi_rst_n = 1'b0;
    scan_cycles(4);
    axi_rst_n = 1'b1;
    scan_cycles(4);
    expect_read(LANE_ENABLE, 0, "test mode, after axi_rst_n: LANE_ENABLE");

    // Lanes back in reset at once
    core_rst_n = 1'b0;
    scan_cycles(4);
    expect_parked(8'h00, "core_rst_n asserted again");

    leave_test_mode();
    finish("reset_bypass: every reset port acts through its synchronizer's test bypass");
  endtask
