// ----------------------------------------------------------------------------
// skt_tb.sv : self-checking top-level testbench of skt_top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module skt_tb;

  import skt_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [15:0] ID              = 16'h0000;
  localparam logic [15:0] LANE_ENABLE     = 16'h0004;
  localparam logic [15:0] INT_LEN         = 16'h0008;
  localparam logic [15:0] POWER_SHIFT     = 16'h000C;
  localparam logic [15:0] KURT_LO         = 16'h0010;
  localparam logic [15:0] KURT_HI         = 16'h0014;
  localparam logic [15:0] POWER_THR       = 16'h0018;
  localparam logic [15:0] LIMIT_SHIFT     = 16'h001C;
  localparam logic [15:0] FLOOR_STEP      = 16'h0020;
  localparam logic [15:0] STATUS          = 16'h0024;
  localparam logic [15:0] DROPPED_RECORDS = 16'h0028;
  localparam logic [15:0] IRQ_ENABLE      = 16'h002C;
  localparam logic [15:0] IRQ_STATUS      = 16'h0030;
  localparam logic [15:0] LANE_FRAMES     = 16'h0040;
  localparam logic [15:0] LANE_DROPPED    = 16'h0060;
  localparam logic [15:0] WINDOW          = 16'h1000;
  localparam logic [15:0] LIMIT           = 16'h4000;
  localparam logic [15:0] FLOOR           = 16'h8000;

  localparam logic [1:0]  OKAY            = 2'b00;
  localparam logic [1:0]  SLVERR          = 2'b10;

  localparam int          LANE_PERIOD_PS  = 4069;
  localparam int          MEMORY_BOUND    = 64;
  localparam realtime     AXIL_ABORTED    = -2.0;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  real         period_ns = 0.68;
  longint      core_cycle = 0;
  longint      watchdog_cycles = 400000;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic [7:0]  lane_rst_n = '1;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire  [35:0] scan_out;

  wire         axi_clk_out;
  wire  [15:0] s_axil_awaddr;
  wire         s_axil_awvalid;
  wire         s_axil_awready;
  wire  [31:0] s_axil_wdata;
  wire  [3:0]  s_axil_wstrb;
  wire         s_axil_wvalid;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_bready;
  wire  [15:0] s_axil_araddr;
  wire         s_axil_arvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire         s_axil_rready;
  wire         irq;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tready;
  wire         m_axis_tlast;

  wire  [7:0]   lane_clk;
  wire  [127:0] lane_data [8];
  wire  [7:0]   lane_valid;

  // lane stimulus controls
  bit          lane_run [8];
  bit          lane_accept [8];
  int          lane_period [8];
  int          lane_phase [8];
  int          lane_drift [8];
  int          lane_noise [8];
  int          lane_tone_bin [8];
  int          lane_tone_amp [8];
  int          lane_tone_count [8];
  int          lane_tone_spacing [8];
  int          lane_tone_ratio [8];
  int          lane_symbol [8];
  longint      lane_cycles [8];
  longint      lane_words [8];
  int          lane_restarts = 0;

  int          ready_mode;
  int          axil_ready_delay;
  longint      stream_beats;
  longint      stream_stalls;

  // Resets fall just after time 0, so that asynchronous reset flops see an
  // edge whatever their start values. A test that applies its own resets
  // from the start clears start_resets at time 0.
  bit start_resets = 1;
  bit bench_ready = 0;

  initial begin
    #0.1;
    if (start_resets) begin
      core_rst_n = 1'b0;
      axi_rst_n = 1'b0;
      lane_rst_n = '0;
    end
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.68;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // ==========================================================================
  // Design and testbench parts
  // ==========================================================================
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
    .lane_data0     (lane_data[0]),
    .lane_data1     (lane_data[1]),
    .lane_data2     (lane_data[2]),
    .lane_data3     (lane_data[3]),
    .lane_data4     (lane_data[4]),
    .lane_data5     (lane_data[5]),
    .lane_data6     (lane_data[6]),
    .lane_data7     (lane_data[7]),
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

  skt_tb_axil_master axil (
    .core_clk        (core_clk),
    .aclk            (axi_clk_out),
    .axi_rst_n       (axi_rst_n),
    .period_ns       (period_ns),
    .ready_delay_max (axil_ready_delay),
    .awaddr          (s_axil_awaddr),
    .awvalid         (s_axil_awvalid),
    .awready         (s_axil_awready),
    .wdata           (s_axil_wdata),
    .wstrb           (s_axil_wstrb),
    .wvalid          (s_axil_wvalid),
    .wready          (s_axil_wready),
    .bresp           (s_axil_bresp),
    .bvalid          (s_axil_bvalid),
    .bready          (s_axil_bready),
    .araddr          (s_axil_araddr),
    .arvalid         (s_axil_arvalid),
    .arready         (s_axil_arready),
    .rdata           (s_axil_rdata),
    .rresp           (s_axil_rresp),
    .rvalid          (s_axil_rvalid),
    .rready          (s_axil_rready)
  );

  skt_tb_stream_monitor stream (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ready_mode   (ready_mode),
    .tdata        (m_axis_tdata),
    .tvalid       (m_axis_tvalid),
    .tlast        (m_axis_tlast),
    .tready       (m_axis_tready),
    .beats        (stream_beats),
    .stall_cycles (stream_stalls)
  );

  skt_tb_protocol protocol (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_rst_n   (axi_rst_n),
    .axi_clk_out (axi_clk_out),
    .awvalid     (s_axil_awvalid),
    .awready     (s_axil_awready),
    .wvalid      (s_axil_wvalid),
    .wready      (s_axil_wready),
    .bresp       (s_axil_bresp),
    .bvalid      (s_axil_bvalid),
    .bready      (s_axil_bready),
    .arvalid     (s_axil_arvalid),
    .arready     (s_axil_arready),
    .rdata       (s_axil_rdata),
    .rresp       (s_axil_rresp),
    .rvalid      (s_axil_rvalid),
    .rready      (s_axil_rready),
    .irq         (irq),
    .tdata       (m_axis_tdata),
    .tvalid      (m_axis_tvalid),
    .tready      (m_axis_tready),
    .tlast       (m_axis_tlast),
    .period_ns   (period_ns),
    .test_mode   (test_mode)
  );

  for (genvar l = 0; l < 8; l++) begin : g_lane
    skt_tb_lane_driver #(.LANE(l)) driver (
      .run             (lane_run[l]),
      .accept          (lane_accept[l]),
      .period_ps       (lane_period[l]),
      .phase_ps        (lane_phase[l]),
      .drift_every     (lane_drift[l]),
      .noise_amplitude (lane_noise[l]),
      .tone_bin        (lane_tone_bin[l]),
      .tone_amplitude  (lane_tone_amp[l]),
      .tone_count      (lane_tone_count[l]),
      .tone_spacing    (lane_tone_spacing[l]),
      .tone_ratio      (lane_tone_ratio[l]),
      .symbol_length   (lane_symbol[l]),
      .restarts        (lane_restarts),
      .lane_clk        (lane_clk[l]),
      .lane_data       (lane_data[l]),
      .lane_valid      (lane_valid[l]),
      .cycles          (lane_cycles[l]),
      .words_sent      (lane_words[l])
    );
  end

  // ==========================================================================
  // Lane clock edges
  // ==========================================================================
  // A wait on lane_clk[lane] with a variable index costs the simulator a
  // trigger of its own at every place a task is expanded, evaluated at every
  // time step. Edges are counted instead, and one event wakes the waiters.
  longint lane_rises [8] = '{default: 0};
  longint lane_falls [8] = '{default: 0};
  event   lane_edge;

  for (genvar l = 0; l < 8; l++) begin : g_edges
    always @(posedge lane_clk[l]) begin
      lane_rises[l]++;
      -> lane_edge;
    end
    always @(negedge lane_clk[l]) begin
      lane_falls[l]++;
      -> lane_edge;
    end
  end

  task automatic lane_rise(input int lane);
    longint count;
    count = lane_rises[lane];
    while (lane_rises[lane] == count) @(lane_edge);
  endtask

  task automatic lane_fall(input int lane);
    longint count;
    count = lane_falls[lane];
    while (lane_falls[lane] == count) @(lane_edge);
  endtask

  // One more word in the first lane cycle after a release, then a gap
  task automatic stop_after_next_edge();
    for (int l = 0; l < 8; l++) begin
      automatic int lane = l;
      fork
        begin
          lane_rise(lane);
          #(0.1);
          lane_run[lane] = 0;
        end
      join_none
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  rng          stimulus;
  logic [7:0]  lane_mask;
  int unsigned int_len;
  logic [11:0] staged_duty = '0;
  int          window_writes [8] = '{default: 0};
  logic [15:0] window_last = '0;
  bit          traffic = 0;

  // AXI4-Lite transfers pass one serving process per channel, in the order
  // asked. The simulator expands a task at every call, so the master's
  // tasks are called from these two places only.
  typedef struct {
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } axil_request_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0]  resp;
    realtime     accepted;
    realtime     answered;
  } axil_result_t;

  event          write_served_event;
  event          read_served_event;
  event          write_asked_event;
  event          read_asked_event;
  axil_request_t write_requests [$];
  axil_request_t read_requests [$];
  axil_result_t  write_results [int];
  axil_result_t  read_results [int];
  int            writes_asked = 0;
  int            writes_served = 0;
  int            reads_asked = 0;
  int            reads_served = 0;

  initial forever begin
    axil_request_t request;
    axil_result_t result;
    while (write_requests.size() == 0) @(write_asked_event);
    request = write_requests.pop_front();
    axil.write(request.addr, request.data, request.strb, result.resp, result.accepted, result.answered);
    write_results[writes_served] = result;
    writes_served++;
    -> write_served_event;
  end

  initial forever begin
    axil_request_t request;
    axil_result_t result;
    while (read_requests.size() == 0) @(read_asked_event);
    request = read_requests.pop_front();
    axil.read(request.addr, result.data, result.resp, result.accepted, result.answered);
    read_results[reads_served] = result;
    reads_served++;
    -> read_served_event;
  end

  task automatic axil_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp, output realtime accepted, output realtime answered);
    int ticket;
    ticket = writes_asked++;
    write_requests.push_back('{addr: addr, data: data, strb: strb});
    -> write_asked_event;
    while (writes_served <= ticket) @(write_served_event);
    resp = write_results[ticket].resp;
    accepted = write_results[ticket].accepted;
    answered = write_results[ticket].answered;
    write_results.delete(ticket);
  endtask

  task automatic axil_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                           output realtime accepted, output realtime answered);
    int ticket;
    ticket = reads_asked++;
    read_requests.push_back('{addr: addr, data: '0, strb: '0});
    -> read_asked_event;
    while (reads_served <= ticket) @(read_served_event);
    data = read_results[ticket].data;
    resp = read_results[ticket].resp;
    accepted = read_results[ticket].accepted;
    answered = read_results[ticket].answered;
    read_results.delete(ticket);
  endtask

  function automatic int cycles_between(realtime from, realtime to);
    return $rtoi((to - from) / period_ns + 0.5);
  endfunction

  // Thresholds in the order of the checker's fields
  function automatic int threshold_field(logic [15:0] addr);
    case (addr)
      KURT_LO:     return 0;
      KURT_HI:     return 1;
      POWER_THR:   return 2;
      LIMIT_SHIFT: return 3;
      FLOOR_STEP:  return 4;
      INT_LEN:     return 5;
      default:     return -1;
    endcase
  endfunction

  function automatic int unsigned threshold_value(logic [15:0] addr, logic [31:0] data);
    if (addr == INT_LEN) return (data[9:0] < 2) ? 2 : 32'(data[9:0]);
    return (addr == LIMIT_SHIFT || addr == FLOOR_STEP) ? 32'(data[3:0]) : 32'(data[15:0]);
  endfunction

  // A threshold write is announced to the checker before it is issued, and
  // so is the floor restart of a POWER_SHIFT write in traffic
  function automatic void announce_write(logic [15:0] addr, logic [31:0] data);
    if (threshold_field(addr) >= 0) chk.change(threshold_field(addr), threshold_value(addr, data));
    if (addr == POWER_SHIFT && traffic) chk.floor_restart(1);
  endfunction

  // Follow the configuration in the model
  function automatic void note_write(logic [15:0] addr, logic [31:0] data);
    int index;
    case (addr)
      POWER_SHIFT: begin
        for (int l = 0; l < 8; l++) chk.lanes[l].power_shift = data[4:0];
        if (!traffic) chk.floor_restart(0);
      end
      KURT_LO, KURT_HI, POWER_THR, LIMIT_SHIFT, FLOOR_STEP, INT_LEN: begin
        if (addr == INT_LEN) int_len = threshold_value(addr, data);
        chk.change(threshold_field(addr), threshold_value(addr, data));
        chk.settle(threshold_field(addr));
      end
      default: begin
        if (addr >= WINDOW && addr < 16'h3000) begin
          chk.lanes[(addr - WINDOW) / 16'h400].window[((addr - WINDOW) % 16'h400) / 4] = data[15:0];
          window_writes[(addr - WINDOW) / 16'h400]++;
          window_last = data[15:0];
        end else if (addr >= LIMIT && addr < 16'h6000) begin
          chk.set_limit((addr - LIMIT) / 4, data[15:0], traffic);
        end else if (addr >= FLOOR && addr < 16'hC000) begin
          index = (addr - FLOOR) / 8;
          if (addr[2]) staged_duty = data[11:0];
          else begin
            entry_t e;
            e.seeded = data[26];
            e.floor = data[25:0];
            e.duty = staged_duty;
            if (traffic) chk.floor_written(index, e);
            else begin
              chk.mirror[index] = e;
              chk.known[index] = 1;
              chk.write_pending[index] = 0;
            end
          end
        end
      end
    endcase
  endfunction

  task automatic write_resp(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp, output int cycles);
    realtime accepted;
    realtime answered;
    axil_write(addr, data, strb, resp, accepted, answered);
    cycles = cycles_between(accepted, answered);
  endtask

  task automatic read_resp(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                           output int cycles);
    realtime accepted;
    realtime answered;
    axil_read(addr, data, resp, accepted, answered);
    cycles = cycles_between(accepted, answered);
  endtask

  task automatic wr(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    int cycles;
    announce_write(addr, data);
    write_resp(addr, data, 4'hF, resp, cycles);
    if (resp != OKAY) bench_fail($sformatf("write 0x%04h = 0x%08h answered %0d", addr, data, resp));
    note_write(addr, data);
    if (addr == POWER_SHIFT && traffic) begin
      wait_init();
      chk.floor_restart_done();
    end
  endtask

  task automatic rd(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    int cycles;
    read_resp(addr, data, resp, cycles);
    if (resp != OKAY) bench_fail($sformatf("read 0x%04h answered %0d", addr, resp));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    rd(addr, data);
    if (data !== expected) bench_fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic expect_write_resp(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                   input logic [1:0] expected, input string what);
    logic [1:0] resp;
    int cycles;
    if (expected == OKAY && strb == 4'hF) announce_write(addr, data);
    write_resp(addr, data, strb, resp, cycles);
    if (resp != expected) bench_fail($sformatf("%s: write 0x%04h strobe %h answered %0d, expected %0d", what, addr, strb, resp, expected));
    if (resp == OKAY) note_write(addr, data);
  endtask

  task automatic expect_read_resp(input logic [15:0] addr, input logic [1:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    int cycles;
    read_resp(addr, data, resp, cycles);
    if (resp != expected || (resp == SLVERR && data != 0))
      bench_fail($sformatf("%s: read 0x%04h answered %0d data 0x%08h, expected response %0d", what, addr, resp, data, expected));
  endtask

  function automatic logic [15:0] floor_address(int lane, int bin, int word);
    return FLOOR + 16'((lane * 256 + bin) * 8 + word * 4);
  endfunction

  function automatic logic [15:0] limit_address(int lane, int bin);
    return LIMIT + 16'((lane * 256 + bin) * 4);
  endfunction

  task automatic read_entry(input int lane, input int bin, output entry_t e);
    logic [31:0] word0;
    logic [31:0] word1;
    rd(floor_address(lane, bin, 0), word0);
    rd(floor_address(lane, bin, 1), word1);
    if (word0[31:27] != 0 || word1[31:12] != 0)
      bench_fail($sformatf("floor entry lane %0d bin %0d has unlisted bits set: %h %h", lane, bin, word0, word1));
    e.seeded = word0[26];
    e.floor = word0[25:0];
    e.duty = word1[11:0];
  endtask

  task automatic write_entry(input int lane, input int bin, input entry_t e);
    wr(floor_address(lane, bin, 1), e.duty);
    wr(floor_address(lane, bin, 0), {5'b0, e.seeded, e.floor[25:0]});
  endtask

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_init();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      rd(STATUS, status);
      polls++;
      if (polls > 4000) bench_fail("memory initialization never reports done");
    end while (!status[0]);
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    lane_rst_n = '0;
    cycles(30);
    lane_rst_n = '1;
    core_rst_n = 1'b1;
    cycles(10);
    axi_rst_n = 1'b1;
    wait_init();
  endtask

  // Thresholds that judge every integration non-noise, so every bin with
  // two or more frames gives a record
  task automatic every_bin_occupied();
    wr(KURT_LO, 32'h5000);
    wr(KURT_HI, 32'h3000);
  endtask

  // Thresholds that both kurtosis outcomes reach often; every nibble of
  // both is nonzero, so that every partial product of the threshold
  // multiplications takes part
  task automatic noise_thresholds(input logic [15:0] low, input logic [15:0] high);
    wr(KURT_LO, low);
    wr(KURT_HI, high);
    chk.kurt_true = 0;
    chk.kurt_false = 0;
  endtask

  // Both outcomes of the kurtosis test seen in a fair share of the records
  task automatic check_kurtosis_split();
    int total;
    total = chk.kurt_true + chk.kurt_false;
    $display("[%0t] kurtosis test passed by %0d and failed by %0d records", $time, chk.kurt_true, chk.kurt_false);
    if (chk.kurt_true * 8 < total || chk.kurt_false * 8 < total)
      bench_fail($sformatf("kurtosis outcomes %0d passed, %0d failed: thresholds far from the noise", chk.kurt_true, chk.kurt_false));
  endtask

  // Limit 0 flags every bin with power, partial ones included
  task automatic limits_zero(input logic [7:0] mask);
    for (int l = 0; l < 8; l++) begin
      if (mask[l]) begin
        for (int b = 0; b < 256; b++) wr(limit_address(l, b), 0);
        chk.accounting[l] = 1;
      end
    end
  endtask

  // Words start after the enable has reached the lane, so the first word primes
  task automatic start_lanes(input logic [7:0] mask);
    cycles(24);
    for (int l = 0; l < 8; l++) begin
      if (mask[l]) begin
        chk.lanes[l].held = 0;
        lane_accept[l] = 1;
        lane_run[l] = 1;
      end
    end
  endtask

  // A word that meets the release of a reset may or may not be taken. The
  // lane is given 31 words that the model ignores, then a pause, so that it
  // ends unprimed with an empty FIFO in both cases. Taken, the lone word
  // starts a priming pass that discards the 31 after its gap. Lost, the 31
  // prime until the FIFO runs dry.
  task automatic settle_ingest(input int lane);
    lane_accept[lane] = 0;
    lane_fall(lane);
    lane_run[lane] = 1;
    repeat (31) lane_rise(lane);
    #(0.1);
    lane_run[lane] = 0;
    repeat (64) lane_fall(lane);
  endtask

  task automatic settle_lanes(input logic [7:0] mask);
    fork
      if (mask[0]) settle_ingest(0);
      if (mask[1]) settle_ingest(1);
      if (mask[2]) settle_ingest(2);
      if (mask[3]) settle_ingest(3);
      if (mask[4]) settle_ingest(4);
      if (mask[5]) settle_ingest(5);
      if (mask[6]) settle_ingest(6);
      if (mask[7]) settle_ingest(7);
    join
  endtask

  task automatic enable_lanes(input logic [7:0] mask);
    lane_mask = lane_mask | mask;
    wr(LANE_ENABLE, lane_mask);
    start_lanes(mask);
  endtask

  // Stop after the last word of a frame, so no partial frame is left behind
  task automatic stop_lanes(input logic [7:0] mask);
    bit waiting;
    int guard;
    guard = 0;
    do begin
      @(negedge core_clk);
      waiting = 0;
      for (int l = 0; l < 8; l++) begin
        if (mask[l] && lane_run[l]) begin
          if (chk.lanes[l].pending.size() == 32 && lane_clk[l] == 1'b0) lane_run[l] = 0;
          else waiting = 1;
        end
      end
      guard++;
      if (guard > 200000) bench_fail("lanes never reach a frame boundary");
    end while (waiting);
  endtask

  task automatic wait_flush(input logic [7:0] mask, input int flush_count [8]);
    int guard;
    bit waiting;
    guard = 0;
    do begin
      cycles(16);
      waiting = 0;
      for (int l = 0; l < 8; l++) if (mask[l] && chk.flush_eos[l] == flush_count[l]) waiting = 1;
      guard += 16;
      if (guard > 60000) bench_fail($sformatf("flush of lanes %b never ends", mask));
    end while (waiting);
  endtask

  task automatic disable_lanes(input logic [7:0] mask);
    int flush_count [8];
    stop_lanes(mask);
    for (int l = 0; l < 8; l++) begin
      flush_count[l] = chk.flush_eos[l];
      if (mask[l] && lane_mask[l]) chk.flushing[l] = 1;
    end
    lane_mask = lane_mask & ~mask;
    wr(LANE_ENABLE, lane_mask);
    wait_flush(mask, flush_count);
  endtask

  task automatic wait_sweeps(input logic [7:0] mask, input int count);
    int target [8];
    int guard;
    bit waiting;
    for (int l = 0; l < 8; l++) target[l] = chk.normal_eos[l] + count;
    guard = 0;
    do begin
      cycles(32);
      waiting = 0;
      for (int l = 0; l < 8; l++) if (mask[l] && chk.normal_eos[l] < target[l]) waiting = 1;
      guard += 32;
      if (guard > watchdog_cycles) bench_fail($sformatf("lanes %b never finish %0d sweeps", mask, count));
    end while (waiting);
  endtask

  task automatic check_counters(input logic [7:0] mask);
    logic [31:0] data;
    for (int l = 0; l < 8; l++) begin
      if (mask[l]) begin
        expect_read(LANE_FRAMES + 16'(4 * l), chk.lanes[l].frames, $sformatf("LANE_FRAMES %0d", l));
      end
    end
  endtask

  task automatic check_parked();
    logic [31:0] status;
    cycles(64);
    rd(STATUS, status);
    if (status[15:8] != 8'hFF) bench_fail($sformatf("STATUS 0x%08h: lanes not parked after their flush", status));
  endtask

  task automatic finish(input string summary);
    $display("[%0t] %s", $time, summary);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------
  task automatic test_workload();
    logic [31:0] data;
    longint dropped;
    watchdog_cycles = 250000;
    power_on();
    wr(INT_LEN, 24);
    noise_thresholds(32'h2A6B, 32'h5337);
    limits_zero(8'hFF);
    traffic = 1;
    enable_lanes(8'hFF);
    wait_sweeps(8'hFF, 3);
    disable_lanes(8'hFF);
    traffic = 0;

    dropped = 0;
    for (int l = 0; l < 8; l++) begin
      rd(LANE_DROPPED + 16'(4 * l), data);
      dropped += data[7:0];
    end
    $display("FIGURE dropped_samples %0d", 4 * dropped);
    if (dropped != 0) bench_fail($sformatf("%0d ingest words lost at the nominal lane rate", dropped));
    expect_read(DROPPED_RECORDS, 0, "DROPPED_RECORDS");
    if (chk.dropped_fields != 0) bench_fail("end-of-sweep records report dropped records");
    check_kurtosis_split();
    check_counters(8'hFF);
    check_parked();
    finish($sformatf("workload: %0d records checked", chk.records));
  endtask

  // --------------------------------------------------------------------------
  // burst
  // --------------------------------------------------------------------------
  task automatic test_burst();
    logic [31:0] data;
    logic [31:0] previous;
    realtime first_time;
    realtime last_time;
    int first_frames;
    int last_frames;
    logic [1:0] resp;
    realtime accepted;
    realtime answered;
    real per_transform;
    int transform_cycles;
    watchdog_cycles = 100000;
    power_on();
    every_bin_occupied();
    wr(INT_LEN, 4);
    limits_zero(8'h02);
    traffic = 1;
    lane_mask = lane_mask | 8'h02;
    wr(LANE_ENABLE, lane_mask);
    cycles(24);

    // Fill the FIFO well above the start threshold, then feed a little
    // faster than one word every four core cycles
    lane_period[1] = $rtoi(period_ns * 1000.0 * 3.6);
    lane_accept[1] = 1;
    lane_run[1] = 1;
    while (chk.lanes[1].words < 34) @(posedge core_clk);
    lane_period[1] = $rtoi(period_ns * 1000.0 * 3.97);

    // Frame counter edges seen at the port
    first_frames = -1;
    previous = 0;
    forever begin
      axil_read(LANE_FRAMES + 16'd4, data, resp, accepted, answered);
      if (resp != OKAY) bench_fail("LANE_FRAMES read failed");
      if (data != previous && data >= 3 && first_frames < 0) begin
        first_frames = data;
        first_time = answered;
      end else if (data != previous && first_frames >= 0 && data >= first_frames + 16) begin
        last_frames = data;
        last_time = answered;
        break;
      end
      previous = data;
    end
    per_transform = (last_time - first_time) / period_ns / real'(last_frames - first_frames);
    transform_cycles = $rtoi(per_transform + 0.5);
    $display("FIGURE transform_cycles %0d", transform_cycles);
    $display("[%0t] frames %0d to %0d in %.1f core cycles", $time, first_frames, last_frames,
             (last_time - first_time) / period_ns);

    expect_read(LANE_DROPPED + 16'd4, 0, "LANE_DROPPED 1 while bursting");
    disable_lanes(8'h02);
    traffic = 0;
    if (transform_cycles > 129 || transform_cycles < 127)
      bench_fail($sformatf("one transform every %0d core cycles, the specification gives 128", transform_cycles));
    check_counters(8'h02);
    finish($sformatf("burst: %0d records checked", chk.records));
  endtask

  // --------------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------------
  // A lane not enabled since the last core reset gives no flush record
  task automatic no_flush_since_reset(input string when);
    for (int l = 0; l < 8; l++)
      if (chk.flush_eos[l] != 0) bench_fail($sformatf("lane %0d flushed %0d times after %s", l, chk.flush_eos[l], when));
  endtask

  task automatic expect_reset_values(input string when, input logic [31:0] irq_status = 0);
    expect_read(ID, 32'h534B5401, when);
    expect_read(LANE_ENABLE, 0, when);
    expect_read(INT_LEN, INT_LEN_RESET, when);
    expect_read(POWER_SHIFT, 16, when);
    expect_read(KURT_LO, KURT_LO_RESET, when);
    expect_read(KURT_HI, KURT_HI_RESET, when);
    expect_read(POWER_THR, POWER_THR_RESET, when);
    expect_read(LIMIT_SHIFT, LIMIT_SHIFT_RESET, when);
    expect_read(FLOOR_STEP, FLOOR_STEP_RESET, when);
    expect_read(DROPPED_RECORDS, 0, when);
    expect_read(IRQ_ENABLE, 0, when);
    expect_read(IRQ_STATUS, irq_status, when);
  endtask

  // At the assertion of axi_rst_n; the thresholds are settled at its release
  function automatic void config_reset();
    int_len = INT_LEN_RESET;
    lane_mask = '0;
    chk.change(threshold_field(KURT_LO), KURT_LO_RESET);
    chk.change(threshold_field(KURT_HI), KURT_HI_RESET);
    chk.change(threshold_field(POWER_THR), POWER_THR_RESET);
    chk.change(threshold_field(LIMIT_SHIFT), LIMIT_SHIFT_RESET);
    chk.change(threshold_field(FLOOR_STEP), FLOOR_STEP_RESET);
    chk.change(threshold_field(INT_LEN), INT_LEN_RESET);
    for (int l = 0; l < 8; l++) chk.lanes[l].power_shift = 16;
  endfunction

  function automatic void thresholds_settled();
    for (int f = 0; f < THRESHOLDS; f++) chk.settle(f);
  endfunction

  // Memory access held over initialization. The register file serves one
  // access at a time, so a STATUS read presented behind the held write must
  // wait for it and then show initialization done.
  task automatic held_access(input logic [15:0] limit_addr, input logic [31:0] limit_value,
                             input int expected_int_len, input realtime released);
    realtime write_accepted;
    realtime write_answered;
    realtime status_accepted;
    realtime status_answered;
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] resp;
    realtime accepted;
    realtime answered;
    axil_read(INT_LEN, data, resp, accepted, answered);
    if (resp != OKAY || data != expected_int_len)
      bench_fail($sformatf("INT_LEN after reset reads 0x%08h resp %0d", data, resp));
    if (cycles_between(accepted, answered) > 16)
      bench_fail($sformatf("INT_LEN read after reset took %0d core cycles", cycles_between(accepted, answered)));
    axil_read(STATUS, data, resp, accepted, answered);
    if (resp != OKAY || data[0])
      bench_fail($sformatf("STATUS 0x%08h resp %0d right after the reset, initialization should be running", data, resp));

    fork
      begin
        axil_write(limit_addr, limit_value, 4'hF, resp, write_accepted, write_answered);
        if (resp != OKAY) bench_fail("limit write during initialization answered SLVERR");
      end
      begin
        repeat (3) @(negedge axi_clk_out);
        axil_read(STATUS, status, resp, status_accepted, status_answered);
        if (resp != OKAY) bench_fail("STATUS read behind a held write answered SLVERR");
      end
    join
    if (cycles_between(released, write_answered) < 2048)
      bench_fail($sformatf("limit write answered %0d core cycles after the reset, before 2048 floor entries can be written",
                           cycles_between(released, write_answered)));
    if (status_answered < write_answered)
      bench_fail($sformatf("STATUS read answered at %.2f ns, before the held limit write at %.2f ns",
                           status_answered, write_answered));
    if (!status[0])
      bench_fail($sformatf("STATUS 0x%08h served after the held write, initialization should be done", status));
    $display("[%0t] memory write held until %.2f ns, %0d core cycles after the reset; STATUS read behind it answered at %.2f ns",
             $time, write_answered, cycles_between(released, write_answered), status_answered);
  endtask

  // Stream stays silent from a core reset until frames run again
  longint beats_at_reset = 0;

  task automatic reset_core_alone();
    realtime asserted;
    realtime released;
    int axi_edges;
    entry_t e;
    cycles(stimulus.range(50, 400));
    #(period_ns / 4.0);
    for (int l = 0; l < 8; l++) lane_accept[l] = 0;
    core_rst_n = 1'b0;
    asserted = $realtime;
    chk.core_reset();
    axi_edges = 0;
    fork
      begin
        #(3.0 * period_ns + 0.01);
        while (!core_rst_n) begin
          @(posedge axi_clk_out or posedge core_rst_n);
          if (!core_rst_n) axi_edges++;
        end
      end
      cycles(16);
    join_any
    core_rst_n = 1'b1;
    released = $realtime;
    for (int l = 0; l < 8; l++) lane_run[l] = 0;
    beats_at_reset = stream_beats;
    cycles(2);
    if (axi_edges != 0) bench_fail($sformatf("axi_clk_out kept running %0d edges into core_rst_n", axi_edges));
    $display("[%0t] core_rst_n alone, %.2f to %.2f ns", $time, asserted, released);

    held_access(limit_address(0, 7), 0, int_len, released);
    if ($realtime - released > 10000.0 * period_ns) bench_fail("axi_clk_out did not restart");
    chk.set_limit(7, 0, 0);
    expect_read(limit_address(0, 7), 0, "limit written while initialization ran");
    expect_read(limit_address(5, 9), 32'hFFFF, "limit after core reset");
    read_entry(0, 3, e);
    if (e.seeded || e.floor != 0 || e.duty != 0) bench_fail($sformatf("floor entry after core reset: %s", entry_text(e)));
    check_counters(8'hFF);
    if (stream_beats != beats_at_reset) bench_fail("records left the queue after core_rst_n");
    limits_zero(8'h21);
    settle_lanes(8'hFF);
    start_lanes(8'hFF);
    wait_sweeps(8'hFF, 1);
  endtask

  task automatic reset_axi_alone();
    int flush_count [8];
    entry_t e;
    stop_lanes(8'hFF);
    for (int l = 0; l < 8; l++) begin
      flush_count[l] = chk.flush_eos[l];
      chk.flushing[l] = 1;
    end
    axi_rst_n = 1'b0;
    config_reset();
    cycles(8);
    axi_rst_n = 1'b1;
    thresholds_settled();
    $display("[%0t] axi_rst_n alone", $time);
    expect_reset_values("register after axi_rst_n");
    wait_flush(8'hFF, flush_count);

    // The last frame of the lanes without limits can be decided on the reset
    // thresholds and give no record, so their entries are no longer known.
    // Each lane-bin is decided at most once in that frame and the flush
    // leaves entries alone, so the records up to here still start from the
    // known entry.
    for (int i = 0; i < 2048; i++) if (!(i / 256 inside {0, 5})) chk.known[i] = 0;
    expect_read(limit_address(0, 7), 0, "limit kept over axi_rst_n");
    read_entry(5, 9, e);
    if (e != chk.mirror[5 * 256 + 9]) bench_fail($sformatf("floor entry over axi_rst_n: %s, expected %s",
                                                          entry_text(e), entry_text(chk.mirror[5 * 256 + 9])));
    every_bin_occupied();
    wr(INT_LEN, 8);
    enable_lanes(8'hFF);
    wait_sweeps(8'hFF, 1);
  endtask

  // Lane FIFO reset; frames whose words were all sent may or may not have
  // been taken, so the lane's own count decides, read while it is idle
  task automatic lane_reset_once(input int lane, input real offset_ns);
    int frames_sent;
    logic [31:0] counted;
    longint start_cycle;
    lane_rise(lane);
    #(offset_ns);
    lane_accept[lane] = 0;
    chk.lanes[lane].abandon();
    frames_sent = chk.lanes[lane].frames;
    lane_rst_n[lane] = 1'b0;
    start_cycle = core_cycle;
    repeat (4) lane_rise(lane);
    while (core_cycle < start_cycle + 16) @(posedge core_clk);
    #(0.05);
    lane_rst_n[lane] = 1'b1;

    // one word in the first lane cycle after the release, then a gap
    lane_rise(lane);
    #(0.1);
    lane_run[lane] = 0;
    while (core_cycle < start_cycle + 260) @(posedge core_clk);
    rd(LANE_FRAMES + 16'(4 * lane), counted);
    if (int'(counted) > frames_sent || int'(counted) < frames_sent - 1)
      bench_fail($sformatf("lane %0d counts %0d frames after its reset, %0d were complete", lane, counted, frames_sent));
    chk.lanes[lane].truncate(counted);
    expect_read(LANE_DROPPED + 16'(4 * lane), 0, "LANE_DROPPED after lane reset");
    settle_ingest(lane);
    lane_accept[lane] = 1;
    lane_run[lane] = 1;
  endtask

  task automatic reset_all();
    realtime asserted;
    entry_t e;
    cycles(stimulus.range(50, 300));
    #(period_ns / 3.0);
    for (int l = 0; l < 8; l++) lane_accept[l] = 0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    lane_rst_n = '0;

    // Nothing decided before the core reset leaves after it, so the reset
    // values are settled at once and the earlier ones dropped
    config_reset();
    thresholds_settled();
    chk.core_reset();
    cycles(26);
    core_rst_n = 1'b1;
    lane_rst_n = '1;
    stop_after_next_edge();
    cycles(8);
    axi_rst_n = 1'b1;
    $display("[%0t] all resets together", $time);
    expect_read(ID, 32'h534B5401, "ID after all resets");
    read_entry(7, 255, e);
    if (e.seeded || e.floor != 0 || e.duty != 0) bench_fail($sformatf("floor entry after all resets: %s", entry_text(e)));
    expect_read(limit_address(7, 255), 32'hFFFF, "limit after all resets");
    expect_reset_values("register after all resets");
    check_counters(8'hFF);
    for (int l = 0; l < 8; l++) expect_read(LANE_DROPPED + 16'(4 * l), 0, "LANE_DROPPED after all resets");

    every_bin_occupied();
    wr(INT_LEN, 4);
    enable_lanes(8'hFF);
    wait_sweeps(8'hFF, 1);
  endtask

  task automatic lane_reset_at(input int lane);
    cycles(lane * 97);
    lane_reset_once(lane, 0.3 + 0.45 * lane);
  endtask

  task automatic test_resets();
    watchdog_cycles = 300000;
    power_on();
    wr(INT_LEN, 8);
    every_bin_occupied();
    limits_zero(8'h21);
    traffic = 1;
    enable_lanes(8'hFF);
    wait_sweeps(8'hFF, 1);

    reset_core_alone();
    reset_axi_alone();
    cycles(stimulus.range(100, 600));

    // Ingest reset of every lane at its own point of the lane cycle
    fork
      lane_reset_at(0);
      lane_reset_at(1);
      lane_reset_at(2);
      lane_reset_at(3);
      lane_reset_at(4);
      lane_reset_at(5);
      lane_reset_at(6);
      lane_reset_at(7);
    join
    wait_sweeps(8'hFF, 2);
    reset_all();
    disable_lanes(8'hFF);
    check_counters(8'hFF);
    check_parked();
    finish($sformatf("resets: %0d records checked", chk.records));
  endtask

  // --------------------------------------------------------------------------
  // reset_cdc
  // --------------------------------------------------------------------------
  task automatic test_reset_cdc();
    real lane_period_ns;
    logic [31:0] data;
    watchdog_cycles = 400000;
    lane_period_ns = LANE_PERIOD_PS / 1000.0;
    power_on();
    wr(INT_LEN, 2);
    noise_thresholds(32'h1155, 32'h2557);
    limits_zero(8'h04);
    traffic = 1;
    enable_lanes(8'h04);
    cycles(stimulus.range(200, 2000));

    for (int step = 0; step < 12; step++) begin
      lane_reset_once(2, lane_period_ns * step / 12.0);
      cycles(stimulus.range(0, 300));
      wait_sweeps(8'h04, 1);
      cycles(stimulus.range(0, 600));
    end

    // The limits are lost at each core reset below
    every_bin_occupied();
    for (int step = 0; step < 8; step++) begin
      @(posedge lane_clk[2]);
      #(lane_period_ns * step / 8.0);
      lane_accept[2] = 0;
      core_rst_n = 1'b0;
      chk.core_reset();
      cycles(16);
      core_rst_n = 1'b1;
      lane_run[2] = 0;
      wait_init();
      check_counters(8'h04);
      settle_ingest(2);
      start_lanes(8'h04);
      wait_sweeps(8'h04, 1);
      cycles(stimulus.range(0, 600));
    end

    disable_lanes(8'h04);
    check_counters(8'h04);
    expect_read(LANE_DROPPED + 16'd8, 0, "LANE_DROPPED 2");
    finish($sformatf("reset_cdc: %0d records checked", chk.records));
  endtask

  // --------------------------------------------------------------------------
  // floor_access
  // --------------------------------------------------------------------------
  // The model learns of a memory write before it is issued, since the
  // decision that reads it may leave the queue before the response.
  task automatic memory_write(input logic [15:0] addr, input logic [31:0] data);
    int latency;
    timed_memory_write(addr, data, latency);
  endtask

  task automatic timed_memory_write(input logic [15:0] addr, input logic [31:0] data, output int latency);
    logic [1:0] resp;
    note_write(addr, data);
    write_resp(addr, data, 4'hF, resp, latency);
    if (resp != OKAY) bench_fail($sformatf("write 0x%04h answered %0d", addr, resp));
    if (latency > MEMORY_BOUND)
      bench_fail($sformatf("write 0x%04h answered after %0d core cycles, bound %0d", addr, latency, MEMORY_BOUND));
    worst_latency = (latency > worst_latency) ? latency : worst_latency;
  endtask

  task automatic memory_read(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    int latency;
    read_resp(addr, data, resp, latency);
    if (resp != OKAY) bench_fail($sformatf("read 0x%04h answered %0d", addr, resp));
    if (latency > MEMORY_BOUND)
      bench_fail($sformatf("read 0x%04h answered after %0d core cycles, bound %0d", addr, latency, MEMORY_BOUND));
    worst_latency = (latency > worst_latency) ? latency : worst_latency;
  endtask

  int worst_latency = 0;

  function automatic int in_flight_bin(int lane);
    int deltas [5] = '{1, 2, 3, 128, 129};
    return (chk.last_bin[lane] + deltas[stimulus.range(0, 4)]) % 256;
  endfunction

  // With one lane running, its bins pass the decision in nearly the same
  // order in every sweep. Each write is aimed a few places ahead of the
  // lane's last record in the order of the previous sweep, so that many
  // writes meet their lane-bin between its read and its write-back.
  task automatic aimed_floor_writes(input int lane, input int count);
    logic [7:0] mask;
    int targets [$];
    int aimed;
    mask = 8'h01 << lane;
    wr(INT_LEN, 4);
    wr(floor_address(lane, 0, 1), 32'h0155);
    traffic = 1;
    enable_lanes(mask);
    wait_sweeps(mask, 2);

    aimed = 0;
    while (aimed < count) begin
      int position;
      int bin;
      entry_t e;
      position = chk.order[lane].size() - 1 + stimulus.range(2, 16);
      if (chk.order[lane].size() == 0 || position >= chk.previous_order[lane].size()) begin
        cycles(2);
        continue;
      end
      bin = chk.previous_order[lane][position];
      if (lane * 256 + bin inside {targets}) begin
        cycles(2);
        continue;
      end
      e.seeded = stimulus.range(0, 1);
      e.floor = stimulus.range(1, 32'h003F_FFFF);
      memory_write(floor_address(lane, bin, 0), {5'b0, e.seeded, e.floor[25:0]});
      targets.push_back(lane * 256 + bin);
      aimed++;
    end
    wait_sweeps(mask, 2);
    disable_lanes(mask);
    traffic = 0;

    foreach (targets[i]) begin
      entry_t e;
      read_entry(lane, targets[i] % 256, e);
      if (e != chk.final_entry(targets[i]))
        bench_fail($sformatf("floor entry %0d after aimed writes: %s, expected %s", targets[i], entry_text(e),
                             entry_text(chk.final_entry(targets[i]))));
    end
    check_counters(mask);
  endtask

  task automatic test_floor_access();
    int floor_reads [$];
    entry_t floor_values [$];
    int limit_reads [$];
    int unsigned limit_values [$];
    int unsigned limit_seen [int][$];
    int floor_targets [$];
    int limit_targets [$];
    watchdog_cycles = 300000;
    power_on();
    every_bin_occupied();
    wr(INT_LEN, 8);
    traffic = 1;
    enable_lanes(8'hFF);
    wait_sweeps(8'hFF, 1);

    fork
      repeat (24) begin
        int l;
        int b;
        int index;
        l = stimulus.range(0, 7);
        b = in_flight_bin(l);
        index = l * 256 + b;
        if (stimulus.range(0, 1) == 0) begin
          entry_t e;
          e.seeded = stimulus.range(0, 1);
          e.floor = stimulus.range(0, 32'h003F_FFFF);
          e.duty = stimulus.range(0, 3000);
          memory_write(floor_address(l, b, 1), e.duty);
          memory_write(floor_address(l, b, 0), {5'b0, e.seeded, e.floor[25:0]});
          floor_targets.push_back(index);
        end else begin
          int unsigned value;
          value = stimulus.range(400, 1000);
          limit_seen[index].push_back(value);
          memory_write(limit_address(l, b), value);
          limit_targets.push_back(index);
        end
      end
      repeat (24) begin
        int l;
        int b;
        int index;
        logic [31:0] word0;
        logic [31:0] word1;
        entry_t e;
        l = stimulus.range(0, 7);
        b = in_flight_bin(l);
        index = l * 256 + b;
        if (stimulus.range(0, 1) == 0) begin
          chk.watch(index);
          memory_read(floor_address(l, b, 0), word0);
          memory_read(floor_address(l, b, 1), word1);
          e.seeded = word0[26];
          e.floor = word0[25:0];
          e.duty = word1[11:0];
          floor_reads.push_back(index);
          floor_values.push_back(e);
        end else begin
          limit_seen[index].push_back(chk.limit[index]);
          if (chk.limit_pending[index]) limit_seen[index].push_back(chk.limit_new[index]);
          memory_read(limit_address(l, b), word0);
          limit_reads.push_back(index);
          limit_values.push_back(word0);
        end
      end
    join
    $display("[%0t] memory accesses answered within %0d core cycles", $time, worst_latency);

    wait_sweeps(8'hFF, 1);
    disable_lanes(8'hFF);
    traffic = 0;

    foreach (floor_reads[i])
      if (!chk.in_history(floor_reads[i], floor_values[i]))
        bench_fail($sformatf("floor read of lane-bin %0d gave %s, never a state of the entry",
                             floor_reads[i], entry_text(floor_values[i])));
    foreach (limit_reads[i]) begin
      bit ok;
      int unsigned seen [$];
      ok = 0;
      seen = limit_seen[limit_reads[i]];
      foreach (seen[j]) if (seen[j] == limit_values[i]) ok = 1;
      if (!ok) bench_fail($sformatf("limit read of lane-bin %0d gave %0d", limit_reads[i], limit_values[i]));
    end
    foreach (floor_targets[i]) begin
      entry_t e;
      read_entry(floor_targets[i] / 256, floor_targets[i] % 256, e);
      if (e != chk.final_entry(floor_targets[i]))
        bench_fail($sformatf("floor entry %0d after traffic: %s, expected %s", floor_targets[i], entry_text(e),
                             entry_text(chk.final_entry(floor_targets[i]))));
    end
    foreach (limit_targets[i]) begin
      int index;
      index = limit_targets[i];
      expect_read(limit_address(index / 256, index % 256),
                  chk.limit_pending[index] ? chk.limit_new[index] : chk.limit[index], "limit after traffic");
    end
    check_counters(8'hFF);
    aimed_floor_writes(5, 60);
    finish($sformatf("floor_access: %0d records checked, worst memory access %0d core cycles",
                     chk.records, worst_latency));
  endtask

  // --------------------------------------------------------------------------
  // backpressure
  // --------------------------------------------------------------------------
  task automatic test_backpressure();
    logic [31:0] data;
    longint stalls;
    longint expected;
    watchdog_cycles = 300000;
    power_on();
    every_bin_occupied();
    wr(INT_LEN, 8);
    limits_zero(8'h44);
    wr(IRQ_ENABLE, 1);
    chk.track[2] = LOSSY;
    chk.track[6] = LOSSY;
    traffic = 1;
    enable_lanes(8'h44);
    wait_sweeps(8'h44, 1);

    stalls = stream_stalls;
    ready_mode = 1;
    cycles(4000);
    if (stream_stalls - stalls < 3000) bench_fail("the record queue emptied while tready was low");
    ready_mode = 0;
    cycles(100);
    rd(IRQ_STATUS, data);
    if (!data[0] || !irq) bench_fail($sformatf("no record-dropped interrupt: IRQ_STATUS 0x%08h irq %b", data, irq));

    wait_sweeps(8'h44, 3);
    disable_lanes(8'h44);
    traffic = 0;

    expected = 0;
    foreach (chk.lanes[l]) begin
      if (l == 2 || l == 6) expected += 257 * (chk.next_sweep[l] - 1) - chk.records_to_normal[l];
    end
    rd(DROPPED_RECORDS, data);
    $display("[%0t] %0d records dropped, %0d inferred, %0d in end-of-sweep fields", $time, data, expected,
             chk.dropped_fields);
    if (data == 0) bench_fail("no record was dropped");
    if (data != expected) bench_fail($sformatf("DROPPED_RECORDS %0d, records missing %0d", data, expected));
    if (chk.dropped_fields != data) bench_fail($sformatf("end-of-sweep records report %0d dropped, DROPPED_RECORDS %0d",
                                                         chk.dropped_fields, data));
    wr(DROPPED_RECORDS, 32'h1);
    expect_read(DROPPED_RECORDS, 0, "DROPPED_RECORDS after a write");
    wr(IRQ_STATUS, 32'h7);
    expect_read(IRQ_STATUS, 0, "IRQ_STATUS after clearing");
    cycles(8);
    if (irq) bench_fail("irq still high after IRQ_STATUS was cleared");
    expect_read(LANE_DROPPED + 16'd8, 0, "LANE_DROPPED 2");
    expect_read(LANE_DROPPED + 16'd24, 0, "LANE_DROPPED 6");
    check_counters(8'h44);
    check_parked();
    finish($sformatf("backpressure: %0d records checked, %0d dropped", chk.records, data));
  endtask

  // --------------------------------------------------------------------------
  // lane_toggle
  // --------------------------------------------------------------------------
  task automatic test_lane_toggle();
    int flush_count [8];
    int guard;
    watchdog_cycles = 300000;
    power_on();
    every_bin_occupied();
    wr(INT_LEN, 16);
    limits_zero(8'h08);
    traffic = 1;
    enable_lanes(8'h29);
    wait_sweeps(8'h08, 1);

    // Disable mid-sweep
    guard = 0;
    while (chk.sweep_bins[3] < 100) begin
      cycles(8);
      guard++;
      if (guard > 20000) bench_fail("lane 3 sweep never reaches 100 bins");
    end
    disable_lanes(8'h08);
    $display("[%0t] lane 3 flushed at frame %0d", $time, chk.lanes[3].frames);

    // The flush ended the sweep, so the next one reads every bin from new
    // frames only
    enable_lanes(8'h08);
    wait_sweeps(8'h08, 1);

    // Enable again while the flush runs
    stop_lanes(8'h08);
    for (int l = 0; l < 8; l++) flush_count[l] = chk.flush_eos[l];
    chk.flushing[3] = 1;
    lane_mask = lane_mask & ~8'h08;
    wr(LANE_ENABLE, lane_mask);
    cycles(20);
    lane_mask = lane_mask | 8'h08;
    wr(LANE_ENABLE, lane_mask);
    wait_flush(8'h08, flush_count);
    start_lanes(8'h08);
    wait_sweeps(8'h08, 1);

    disable_lanes(8'h29);
    traffic = 0;
    check_counters(8'h29);
    check_parked();
    finish($sformatf("lane_toggle: %0d records checked", chk.records));
  endtask

  // --------------------------------------------------------------------------
  // init_access
  // --------------------------------------------------------------------------
  task automatic test_init_access();
    entry_t e;
    int seeded;
    int carrier;
    watchdog_cycles = 250000;
    carrier = 6 * 256 + 40;

    // Accesses to the highest entries right after the first release
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    lane_rst_n = '0;
    cycles(30);
    lane_rst_n = '1;
    core_rst_n = 1'b1;
    cycles(8);
    axi_rst_n = 1'b1;
    held_access(limit_address(7, 255), 32'h1234, 64, $realtime - 8.0 * period_ns);
    write_entry(7, 255, '{seeded: 1, floor: 32'h123456, duty: 32'h0AB});
    cycles(500);
    expect_read(limit_address(7, 255), 32'h1234, "highest limit after initialization");
    read_entry(7, 255, e);
    if (e != chk.mirror[2047]) bench_fail($sformatf("highest floor entry reads %s", entry_text(e)));

    // Core reset alone, accesses held again, then persist
    wr(INT_LEN, 24);
    core_rst_n = 1'b0;
    chk.core_reset();
    cycles(16);
    core_rst_n = 1'b1;
    held_access(limit_address(7, 255), 32'h4321, 24, $realtime);
    write_entry(7, 254, '{seeded: 0, floor: 32'h3FFFFFF, duty: 32'hFFF});
    cycles(500);
    expect_read(limit_address(7, 255), 32'h4321, "highest limit after core reset");
    read_entry(7, 255, e);
    if (e.seeded || e.floor != 0 || e.duty != 0) bench_fail($sformatf("floor entry 2047 not reinitialized: %s", entry_text(e)));
    read_entry(7, 254, e);
    if (e != chk.mirror[2046]) bench_fail($sformatf("floor entry 2046 reads %s", entry_text(e)));

    // Strong carrier in bin 40 of lane 6 from the first frame
    chk.track[6] = LOOSE;
    lane_noise[6] = 4096;
    lane_tone_bin[6] = 40;
    lane_tone_amp[6] = 2048;
    traffic = 1;
    enable_lanes(8'h40);
    wait_sweeps(8'h40, 3);
    disable_lanes(8'h40);
    traffic = 0;

    if (chk.bin_count[carrier] < 3) bench_fail($sformatf("carrier bin gave %0d records", chk.bin_count[carrier]));
    if (chk.seeded_count[carrier] != 0) bench_fail("carrier bin shows a seeded floor");
    read_entry(6, 40, e);
    if (e.seeded) bench_fail($sformatf("carrier seeded its own floor: %s", entry_text(e)));
    seeded = 0;
    for (int b = 100; b < 116; b++) begin
      read_entry(6, b, e);
      seeded += e.seeded;
    end
    $display("[%0t] carrier bin unseeded after %0d records, %0d of 16 noise bins seeded", $time,
             chk.bin_count[carrier], seeded);
    if (seeded < 8) bench_fail($sformatf("only %0d of 16 noise bins seeded", seeded));
    check_counters(8'h40);
    finish($sformatf("init_access: %0d records checked", chk.records));
  endtask

  // --------------------------------------------------------------------------
  // window
  // --------------------------------------------------------------------------
  task automatic write_window(input int lane, input int seed_value);
    for (int n = 0; n < 256; n++) begin
      int unsigned w;
      w = 32768 + stimulus.range(-20000, 32767 - (n % 7) * 100);
      if (n % 37 == 0) w = 0;
      if (n % 41 == 0) w = 65535;
      expect_write_resp(WINDOW + 16'(lane * 16'h400 + n * 4), w + seed_value, 4'hF, OKAY, "window write to a disabled lane");
    end
  endtask

  // A few coefficients at odd and even indices, each index bit set and clear
  task automatic write_window_sparse(input int lane);
    int indices [12] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255, 170, 85};
    foreach (indices[i]) begin
      int unsigned w;
      w = stimulus.range(9000, 60000);
      expect_write_resp(WINDOW + 16'(lane * 16'h400 + indices[i] * 4), w, 4'hF, OKAY, "window write to a disabled lane");
    end
  endtask

  task automatic core_reset_in_traffic();
    #(period_ns / 4.0);
    for (int l = 0; l < 8; l++) lane_accept[l] = 0;
    core_rst_n = 1'b0;
    chk.core_reset();
    cycles(16);
    core_rst_n = 1'b1;
    for (int l = 0; l < 8; l++) lane_run[l] = 0;
  endtask

  // Core resets in traffic, first after an odd number of window writes to
  // every lane, the last of them not 65535, so that a window request left
  // out of step with the lane's acknowledge shows in the records that
  // follow, then with a window write to lane 5 in progress
  task automatic window_core_reset();
    logic [1:0] resp;
    int latency;
    for (int l = 0; l < 8; l++) begin
      if (window_writes[l] % 2 == 0)
        expect_write_resp(WINDOW + 16'(l * 16'h400 + (29 * l + 3) * 4), 32'd20000 + 16'(l), 4'hF, OKAY,
                          "window write to a disabled lane");
    end
    if (window_last == 16'hFFFF) bench_fail("bench stimulus: last window write before the core reset is 65535");
    traffic = 1;
    enable_lanes(8'hFF);
    cycles(stimulus.range(1500, 2500));
    core_reset_in_traffic();
    $display("[%0t] core_rst_n after window writes", $time);
    wait_init();
    settle_lanes(8'hFF);
    start_lanes(8'hFF);
    wait_sweeps(8'hFF, 1);
    disable_lanes(8'h20);
    cycles(stimulus.range(500, 1500));

    fork
      begin
        write_resp(WINDOW + 16'(5 * 16'h400 + 9 * 4), 32'hFFFF, 4'hF, resp, latency);
        // SLVERR when the reset met the transfer, OKAY when it came before
        // the issue; 65535 is the reset value, so the window is the same
        if (resp != OKAY && resp != SLVERR) bench_fail($sformatf("window write across a core reset answered %0d", resp));
      end
      begin
        cycles(stimulus.range(3, 10));
        core_reset_in_traffic();
        $display("[%0t] core_rst_n with a window write to lane 5 in progress", $time);
      end
    join
    wait_init();
    settle_lanes(8'hDF);
    start_lanes(8'hDF);
    wait_sweeps(8'hDF, 1);
    disable_lanes(8'hDF);

    // Windows written again after the reset
    for (int l = 0; l < 8; l++) write_window_sparse(l);
    enable_lanes(8'hFF);
    wait_sweeps(8'hFF, 1);
    disable_lanes(8'hFF);
    traffic = 0;
  endtask

  task automatic test_window();
    logic [15:0] unmapped [11] = '{16'h0034, 16'h0038, 16'h003C, 16'h0080, 16'h0FFC, 16'h3000, 16'h3FFC,
                                   16'h6000, 16'h7FFC, 16'hC000, 16'hFFFC};
    logic [31:0] data;
    int flush_count [8];
    watchdog_cycles = 250000;
    power_on();

    // Register map after reset
    expect_reset_values("reset value");
    rd(STATUS, data);
    if (data[0] != 1 || data[15:8] != 8'hFF || data[23:16] != 0 || data[31:24] != 0 || data[7:1] != 0)
      bench_fail($sformatf("STATUS after reset 0x%08h", data));
    for (int l = 0; l < 8; l++) begin
      expect_read(LANE_FRAMES + 16'(4 * l), 0, "LANE_FRAMES reset value");
      expect_read(LANE_DROPPED + 16'(4 * l), 0, "LANE_DROPPED reset value");
    end
    expect_read(limit_address(3, 77), 32'hFFFF, "LIMIT reset value");
    expect_read(floor_address(4, 200, 0), 0, "FLOOR word 0 reset value");
    expect_read(floor_address(4, 200, 1), 0, "FLOOR word 1 reset value");
    expect_read(WINDOW + 16'h0404, 0, "WINDOW read");

    // Unlisted bits and clamping
    wr(INT_LEN, 32'hFFFF_FFFF);
    expect_read(INT_LEN, 32'h3FF, "INT_LEN unlisted bits");
    wr(INT_LEN, 0);
    expect_read(INT_LEN, 2, "INT_LEN below 2");
    wr(INT_LEN, 1);
    expect_read(INT_LEN, 2, "INT_LEN below 2");
    wr(POWER_SHIFT, 32'hFFFF_FFE3);
    expect_read(POWER_SHIFT, 32'h03, "POWER_SHIFT unlisted bits");
    wr(KURT_LO, 32'hABCD_1234);
    expect_read(KURT_LO, 32'h1234, "KURT_LO unlisted bits");
    wr(KURT_HI, 32'h8765_FEDC);
    expect_read(KURT_HI, 32'hFEDC, "KURT_HI unlisted bits");
    wr(POWER_THR, 32'hFFFF_0001);
    expect_read(POWER_THR, 32'h0001, "POWER_THR unlisted bits");
    wr(LIMIT_SHIFT, 32'hFFFF_FFF5);
    expect_read(LIMIT_SHIFT, 32'h5, "LIMIT_SHIFT unlisted bits");
    wr(FLOOR_STEP, 32'h0000_00F3);
    expect_read(FLOOR_STEP, 32'h3, "FLOOR_STEP unlisted bits");
    wr(IRQ_ENABLE, 32'hFFFF_FFF8);
    expect_read(IRQ_ENABLE, 0, "IRQ_ENABLE unlisted bits");
    wr(LANE_ENABLE, 32'hFFFF_FF00);
    expect_read(LANE_ENABLE, 0, "LANE_ENABLE unlisted bits");
    wr(limit_address(1, 2), 32'hFFFF_0123);
    expect_read(limit_address(1, 2), 32'h0123, "LIMIT unlisted bits");
    wr(floor_address(1, 2, 1), 32'hFFFF_F456);
    wr(floor_address(1, 2, 0), 32'hFFFF_FFFF);
    expect_read(floor_address(1, 2, 0), 32'h07FF_FFFF, "FLOOR word 0 unlisted bits");
    expect_read(floor_address(1, 2, 1), 32'h0000_0456, "FLOOR word 1 unlisted bits");

    // Bad strobes change nothing
    expect_write_resp(KURT_LO, 32'h1111, 4'h7, SLVERR, "partial strobe");
    expect_write_resp(KURT_LO, 32'h2222, 4'h1, SLVERR, "partial strobe");
    expect_write_resp(KURT_LO, 32'h3333, 4'h0, SLVERR, "empty strobe");
    expect_write_resp(limit_address(1, 2), 32'h0777, 4'h3, SLVERR, "partial strobe on a limit");
    expect_write_resp(WINDOW + 16'h0008, 32'h0777, 4'hE, SLVERR, "partial strobe on a window");
    expect_read(KURT_LO, 32'h1234, "KURT_LO after refused writes");
    expect_read(limit_address(1, 2), 32'h0123, "LIMIT after a refused write");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      expect_read_resp(unmapped[i], SLVERR, "unmapped read");
      expect_write_resp(unmapped[i], 32'h5A5A_5A5A, 4'hF, SLVERR, "unmapped write");
    end
    expect_read(KURT_LO, 32'h1234, "KURT_LO after unmapped writes");

    // Full window on lane 2, a few coefficients on the other lanes but 5
    wr(POWER_SHIFT, 14);
    wr(FLOOR_STEP, 6);
    wr(LIMIT_SHIFT, 8);
    wr(POWER_THR, 32'h2000);
    every_bin_occupied();
    wr(INT_LEN, 4);
    wr(IRQ_ENABLE, 4);
    write_window(2, 0);
    for (int l = 0; l < 8; l++) if (l != 2 && l != 5) write_window_sparse(l);
    traffic = 1;
    enable_lanes(8'hDF);
    for (int n = 0; n < 3; n++)
      expect_write_resp(WINDOW + 16'(2 * 16'h400 + n * 44), 32'h1111, 4'hF, SLVERR, "window write to an enabled lane");
    expect_write_resp(WINDOW + 16'(4 * 16'h400 + 4), 32'h2222, 4'hF, SLVERR, "window write to an enabled lane");
    expect_write_resp(WINDOW + 16'(5 * 16'h400 + 4), 32'h3333, 4'hF, OKAY, "window write to a disabled lane");

    // Every record passes every coefficient of its lane, so one sweep
    // checks the windows and raises the end-of-sweep status
    wait_sweeps(8'hDF, 1);
    cycles(20);
    if (!irq) bench_fail("no end-of-sweep interrupt");

    // Window written while the flush of lane 2 runs
    stop_lanes(8'h04);
    for (int l = 0; l < 8; l++) flush_count[l] = chk.flush_eos[l];
    chk.flushing[2] = 1;
    lane_mask = lane_mask & ~8'h04;
    wr(LANE_ENABLE, lane_mask);
    write_window(2, 3);
    wait_flush(8'h04, flush_count);
    enable_lanes(8'h24);
    wait_sweeps(8'h24, 1);
    disable_lanes(8'hFF);
    traffic = 0;
    window_core_reset();

    // Interrupt
    rd(IRQ_STATUS, data);
    if (data != 32'h4) bench_fail($sformatf("IRQ_STATUS 0x%08h after sweeps", data));
    cycles(8);
    if (!irq) bench_fail("irq low with end-of-sweep status enabled");
    wr(IRQ_ENABLE, 0);
    cycles(8);
    if (irq) bench_fail("irq high with every interrupt disabled");
    wr(IRQ_ENABLE, 4);
    cycles(8);
    if (!irq) bench_fail("irq low after enabling a pending status");
    wr(IRQ_STATUS, 32'h3);
    expect_read(IRQ_STATUS, 32'h4, "IRQ_STATUS after clearing other bits");
    wr(IRQ_STATUS, 32'h4);
    expect_read(IRQ_STATUS, 0, "IRQ_STATUS after clearing");
    cycles(8);
    if (irq) bench_fail("irq high after IRQ_STATUS was cleared");
    check_counters(8'hFF);
    check_parked();
    finish($sformatf("window: %0d records checked", chk.records));
  endtask

  // --------------------------------------------------------------------------
  // gaps
  // --------------------------------------------------------------------------
  // Gaps as the count of words sent in the sequence, then the gap length
  // in lane cycles. A count below 32 falls in the priming pass that
  // follows the previous gap.
  localparam int GAPS = 12;
  int gap_position [GAPS] = '{32, 33,  4, 63, 36, 52, 20, 59, 32, 34, 58, 45};
  int gap_length   [GAPS] = '{ 1,  2,  1,  1,  2,  1,  2,  1, 40, 30, 30,  2};

  // Gaps at frame boundaries, early and late in frames and in priming
  // passes, and pauses that leave a running pass with an empty FIFO
  task automatic gap_sequence(input int lane);
    for (int g = 0; g < GAPS; g++) begin
      int frames;
      if (gap_position[g] >= 32) repeat (stimulus.range(150, 300)) lane_fall(lane);
      while (chk.lanes[lane].pending.size() != gap_position[g] || chk.lanes[lane].discard != 0)
        lane_fall(lane);
      frames = chk.lanes[lane].frames;
      lane_run[lane] = 0;
      repeat (gap_length[g]) lane_fall(lane);
      lane_run[lane] = 1;
      if (lane == 6)
        $display("[%0t] lane 6 gap of %0d lane cycles before word %0d of a pass, frame %0d",
                 $time, gap_length[g], gap_position[g] % 32, frames);
    end
  endtask

  function automatic bit lost_in_bounds(int lost, int sent);
    return lost <= sent - 32 && real'(lost) >= real'(sent - 48) - real'(sent) * 1.0 / (4.0 * period_ns);
  endfunction

  // A gap, then words far faster than the lane can take, in two bursts:
  // the first leaves the count between 64 and 127, the second saturates it
  task automatic overflow(input int lane);
    logic [31:0] data;
    longint words;
    int lost;
    int sent;
    cycles(lane * 37);
    lane_fall(lane);
    lane_run[lane] = 0;
    repeat (3) lane_fall(lane);
    lane_accept[lane] = 0;
    lane_period[lane] = 1000;
    lane_run[lane] = 1;
    words = lane_words[lane];
    while (lane_words[lane] < words + 190) lane_fall(lane);
    lane_run[lane] = 0;
    sent = lane_words[lane] - words;
    repeat (40) lane_fall(lane);
    rd(LANE_DROPPED + 16'(4 * lane), data);
    lost = data;
    $display("[%0t] lane %0d lost %0d of %0d words", $time, lane, lost, sent);
    if (data[31:8] != 0 || !lost_in_bounds(lost, sent))
      bench_fail($sformatf("LANE_DROPPED %0d reads %0d after %0d fast words", lane, data, sent));
    rd(STATUS, data);
    if (!data[16 + lane]) bench_fail($sformatf("STATUS 0x%08h, lost-word bit of lane %0d clear", data, lane));

    words = lane_words[lane];
    lane_run[lane] = 1;
    while (lane_words[lane] < words + 400) lane_fall(lane);
    lane_run[lane] = 0;
    lane_period[lane] = LANE_PERIOD_PS;
    repeat (40) lane_fall(lane);
    expect_read(LANE_DROPPED + 16'(4 * lane), 255, "LANE_DROPPED saturated");

    // Which words were lost depends on the crossing, so the lane's FIFO
    // is reset to restart the sequence where the model expects it.
    lane_rst_n[lane] = 1'b0;
    repeat (6) lane_fall(lane);
    lane_rst_n[lane] = 1'b1;
    repeat (10) lane_fall(lane);
    expect_read(LANE_DROPPED + 16'(4 * lane), 0, "LANE_DROPPED after the lane reset");
    rd(STATUS, data);
    if (data[16 + lane]) bench_fail($sformatf("STATUS 0x%08h after the reset of lane %0d, its lost-word bit set", data, lane));
    lane_accept[lane] = 1;
    lane_run[lane] = 1;
  endtask

  task automatic test_gaps();
    logic [31:0] data;
    watchdog_cycles = 300000;
    power_on();
    every_bin_occupied();
    wr(INT_LEN, 4);
    wr(IRQ_ENABLE, 2);
    traffic = 1;
    enable_lanes(8'hFF);
    wait_sweeps(8'hFF, 1);

    fork
      gap_sequence(0);
      gap_sequence(1);
      gap_sequence(2);
      gap_sequence(3);
      gap_sequence(4);
      gap_sequence(5);
      gap_sequence(6);
      gap_sequence(7);
    join
    wait_sweeps(8'hFF, 1);
    rd(STATUS, data);
    if (data[23:16] != 0 || !data[0]) bench_fail($sformatf("STATUS 0x%08h after valid gaps", data));

    fork
      overflow(0);
      overflow(1);
      overflow(2);
      overflow(3);
      overflow(4);
      overflow(5);
      overflow(6);
      overflow(7);
    join
    rd(IRQ_STATUS, data);
    if (!data[1] || !irq) bench_fail($sformatf("no lost-word interrupt: IRQ_STATUS 0x%08h irq %b", data, irq));
    wait_sweeps(8'hFF, 2);
    disable_lanes(8'hFF);
    traffic = 0;

    for (int l = 0; l < 8; l++) expect_read(LANE_DROPPED + 16'(4 * l), 0, "LANE_DROPPED after the stream resumed");
    rd(STATUS, data);
    if (data[23:16] != 8'h00) bench_fail($sformatf("STATUS 0x%08h, no lane should show lost words", data));
    rd(IRQ_STATUS, data);
    if (!data[1]) bench_fail($sformatf("lost-word interrupt status cleared by itself: IRQ_STATUS 0x%08h", data));
    for (int l = 0; l < 8; l++)
      if (chk.lanes[l].gaps != GAPS) bench_fail($sformatf("lane %0d model saw %0d gaps, %0d were made", l, chk.lanes[l].gaps, GAPS));
    check_counters(8'hFF);
    check_parked();
    finish($sformatf("gaps: %0d records checked", chk.records));
  endtask

  // --------------------------------------------------------------------------
  // long_integration
  // --------------------------------------------------------------------------
  // Two lanes fed a little below the transform rate, so that 200 frames
  // pass quickly, with thresholds around the kurtosis of noise over 200
  // frames and every bin recorded
  task automatic test_long_integration();
    watchdog_cycles = 150000;
    power_on();
    wr(INT_LEN, 200);
    noise_thresholds(32'h3A5D, 32'h4A6B);
    limits_zero(8'h18);
    lane_period[3] = $rtoi(period_ns * 1000.0 * 4.2);
    lane_period[4] = $rtoi(period_ns * 1000.0 * 4.3);
    traffic = 1;
    enable_lanes(8'h18);
    wait_sweeps(8'h18, 1);
    disable_lanes(8'h18);
    traffic = 0;
    check_kurtosis_split();
    check_counters(8'h18);
    check_parked();
    finish($sformatf("long_integration: %0d records checked", chk.records));
  endtask

  // --------------------------------------------------------------------------
  // kurtosis_noise
  // --------------------------------------------------------------------------
  // At the reset thresholds the kurtosis test flags complex Gaussian noise
  // through the rectangular window in at most 0.21% of the integrations
  // judged at M = 32, the least M judged at INT_LEN 64, and in fewer at
  // larger M. Two sweeps of eight lanes judge 4096 lane-bins, so at most 8.6
  // flags are expected, and more than 20 has a chance below 1e-3. The
  // earlier reset thresholds flagged about 28% at M = 64.
  localparam int NOISE_FLAG_BOUND = 20;

  function automatic int median_of(int values [$]);
    values.sort();
    return values[values.size() / 2];
  endfunction

  task automatic wait_lane_records(input int lane, input int count);
    int guard;
    guard = 0;
    while (chk.sweep_bins[lane] < count) begin
      cycles(4);
      guard += 4;
      if (guard > 40000) bench_fail($sformatf("lane %0d never gives %0d records in a sweep", lane, count));
    end
  endtask

  task automatic test_kurtosis_noise();
    int flags;
    int judged;
    int median;
    int sweep;
    int partial_before;
    int judged_before;
    int boundary_partial;
    int boundary_judged;
    watchdog_cycles = 120000;
    power_on();

    // Lane 0 gives a record for every lane-bin, the others only for flags
    for (int b = 0; b < 256; b++) wr(limit_address(0, b), 0);
    for (int l = 1; l < 8; l++) chk.track[l] = LOOSE;
    traffic = 1;
    enable_lanes(8'hFF);
    fork
      begin
        record_checker own;
        own = chk;
        while (chk == own && own.kurt_false <= 3 * NOISE_FLAG_BOUND) #(64.0 * period_ns);
        if (chk == own) bench_fail($sformatf("%0d kurtosis flags on noise at the reset thresholds", own.kurt_false));
      end
    join_none
    wait_sweeps(8'hFF, 2);
    flags = 0;
    for (int l = 0; l < 8; l++) flags += chk.kurt_flags_by_sweep[l][0] + chk.kurt_flags_by_sweep[l][1];
    judged = 2 * 2048;
    $display("FIGURE noise_kurtosis_flags %0d", flags);
    $display("FIGURE noise_kurtosis_judged %0d", judged);
    if (flags > NOISE_FLAG_BOUND)
      bench_fail($sformatf("kurtosis test flags %0d of %0d noise integrations at the reset thresholds, bound %0d",
                           flags, judged, NOISE_FLAG_BOUND));

    // Short integrations. INT_LEN 32 starts the next sweep at once, with M
    // near 24. Once lane 0's sweep is under way, INT_LEN is set to twice
    // the median M of its first records, so that the rest of the sweep
    // falls on both sides of 2*M < INT_LEN; INT_LEN 1000 then makes every
    // later lane-bin partial.
    wr(INT_LEN, 32);
    wait_lane_records(0, 24);
    median = median_of(chk.order_m[0]);
    partial_before = chk.short_partial;
    judged_before = chk.short_judged;
    wr(INT_LEN, 2 * median);
    wait_lane_records(0, 150);
    boundary_partial = chk.short_partial - partial_before;
    boundary_judged = chk.short_judged - judged_before;
    partial_before = chk.short_partial;
    wr(INT_LEN, 1000);
    sweep = chk.normal_eos[0];
    while (chk.normal_eos[0] == sweep) cycles(16);
    $display("[%0t] INT_LEN %0d: %0d partial and %0d judged records near the rule; INT_LEN 1000: %0d partial",
             $time, 2 * median, boundary_partial, boundary_judged, chk.short_partial - partial_before);
    if (boundary_partial == 0 || boundary_judged == 0)
      bench_fail($sformatf("records at INT_LEN %0d fall on one side of the partial rule: %0d partial, %0d judged",
                           2 * median, boundary_partial, boundary_judged));
    if (chk.short_partial - partial_before < 50)
      bench_fail($sformatf("only %0d partial records at INT_LEN 1000", chk.short_partial - partial_before));
    wr(INT_LEN, 64);
    disable_lanes(8'hFF);
    traffic = 0;
    check_counters(8'hFF);
    finish($sformatf("kurtosis_noise: %0d records checked", chk.records));
  endtask

  // --------------------------------------------------------------------------
  // floor_restart
  // --------------------------------------------------------------------------
  // Floors seeded from noise, a 3 dB step on lanes 4 and 5 that leaves their
  // bins above the floor for good, then a POWER_SHIFT write of the same
  // value in traffic that restarts every floor. The power test is set to
  // 1.5 times the floor, so that a 3 dB step lies well above it; at M near
  // 48 about 88% of the stepped bins stay flagged, and about 5% of noise
  // bins are flagged against a floor seeded from one integration.
  localparam int STEP_FLAGGED_LEAST = 179;   // 70% of 256
  localparam int NOISE_FLAGGED_MOST = 38;    // 15% of 256

  function automatic int sweep_flags(int lane, int sweep);
    if (sweep >= chk.occupied_by_sweep[lane].size()) bench_fail($sformatf("lane %0d has no sweep %0d", lane, sweep));
    return chk.occupied_by_sweep[lane][sweep];
  endfunction

  task automatic restart_floors(input int idle_lane);
    realtime write_accepted;
    realtime write_answered;
    realtime read_accepted;
    realtime read_answered;
    realtime status_accepted;
    realtime status_answered;
    logic [31:0] status;
    logic [31:0] word0;
    logic [1:0] resp;
    logic [1:0] read_status;
    entry_t e;

    announce_write(POWER_SHIFT, 16);
    axil_write(POWER_SHIFT, 16, 4'hF, resp, write_accepted, write_answered);
    if (resp != OKAY) bench_fail("POWER_SHIFT write in traffic answered SLVERR");
    note_write(POWER_SHIFT, 16);
    rd(STATUS, status);
    if (status[0]) bench_fail($sformatf("STATUS 0x%08h after a POWER_SHIFT write, the floor restart should run", status));

    // A floor read is held until the restart ends, and a STATUS read behind it
    // sees the restart done
    fork
      axil_read(floor_address(idle_lane, 7, 0), word0, read_status, read_accepted, read_answered);
      begin
        repeat (3) @(negedge axi_clk_out);
        axil_read(STATUS, status, resp, status_accepted, status_answered);
      end
    join
    if (read_status != OKAY || word0 != 0)
      bench_fail($sformatf("floor read during the restart answered %0d with 0x%08h, expected an unseeded entry", read_status, word0));
    if (cycles_between(write_accepted, read_answered) < 2048)
      bench_fail($sformatf("floor read answered %0d core cycles after the POWER_SHIFT write, before 2048 entries can be written",
                           cycles_between(write_accepted, read_answered)));
    if (status_answered < read_answered || !status[0])
      bench_fail($sformatf("STATUS 0x%08h read behind the held floor read answered at %.2f ns, the read at %.2f ns",
                           status, status_answered, read_answered));
    chk.floor_restart_done();
    $display("[%0t] floor restart: held floor read answered %0d core cycles after the POWER_SHIFT write", $time,
             cycles_between(write_accepted, read_answered));
  endtask

  task automatic test_floor_restart();
    int seeded;
    int step_sweep;
    int restart_sweep;
    int floors_quiet [$];
    int floors_step [$];
    entry_t e;
    watchdog_cycles = 160000;
    power_on();
    wr(INT_LEN, 48);
    wr(POWER_THR, 32'h1800);
    for (int b = 0; b < 256; b++) wr(limit_address(0, b), 0);
    foreach (chk.track[l]) if (l != 0) chk.track[l] = LOOSE;
    for (int l = 0; l < 8; l++) lane_period[l] = $rtoi(period_ns * 1000.0 * 4.2);
    traffic = 1;
    enable_lanes(8'h37);
    wait_sweeps(8'h37, 2);

    // Lane 2 stops with its floors seeded
    disable_lanes(8'h04);
    seeded = 0;
    for (int b = 7; b < 256; b += 15) begin
      read_entry(2, b, e);
      seeded += e.seeded;
    end
    if (seeded < 16) bench_fail($sformatf("%0d of 17 floors of lane 2 seeded after two sweeps", seeded));

    // 3 dB step
    for (int l = 0; l < 8; l++) if (l == 0 || l == 1 || l == 4 || l == 5)
      if (sweep_flags(l, 1) > NOISE_FLAGGED_MOST)
        bench_fail($sformatf("lane %0d flags %0d bins on steady noise", l, sweep_flags(l, 1)));
    step_sweep = chk.occupied_by_sweep[4].size();
    lane_noise[4] = 11585;
    lane_noise[5] = 11585;
    wait_sweeps(8'h33, 3);
    for (int s = step_sweep + 1; s <= step_sweep + 2; s++) begin
      $display("[%0t] sweep %0d after the 3 dB step: lanes 4 and 5 flag %0d and %0d bins", $time, s - step_sweep,
               sweep_flags(4, s), sweep_flags(5, s));
      if (sweep_flags(4, s) < STEP_FLAGGED_LEAST || sweep_flags(5, s) < STEP_FLAGGED_LEAST)
        bench_fail($sformatf("only %0d and %0d bins flagged after the 3 dB step", sweep_flags(4, s), sweep_flags(5, s)));
    end

    // POWER_SHIFT write of the same value in traffic
    restart_sweep = chk.occupied_by_sweep[4].size();
    restart_floors(2);
    for (int b = 0; b < 256; b += 15) begin
      read_entry(2, b, e);
      if (e.seeded || e.floor != 0 || e.duty != 0)
        bench_fail($sformatf("floor entry of lane 2 bin %0d after the restart: %s", b, entry_text(e)));
    end
    wait_sweeps(8'h33, 3);
    for (int l = 0; l < 8; l++) if (l == 0 || l == 1 || l == 4 || l == 5) begin
      $display("[%0t] lane %0d flags %0d bins in the second sweep after the restart", $time, l,
               sweep_flags(l, restart_sweep + 2));
      if (sweep_flags(l, restart_sweep + 2) > NOISE_FLAGGED_MOST)
        bench_fail($sformatf("lane %0d flags %0d bins after the floors restarted", l, sweep_flags(l, restart_sweep + 2)));
    end

    // Floors seeded again, the stepped lanes about 3 dB above the others
    for (int b = 9; b < 256; b += 15) begin
      read_entry(1, b, e);
      if (!e.seeded) bench_fail($sformatf("lane 1 bin %0d unseeded after the restart", b));
      floors_quiet.push_back(e.floor);
      read_entry(4, b, e);
      if (!e.seeded) bench_fail($sformatf("lane 4 bin %0d unseeded after the restart", b));
      floors_step.push_back(e.floor);
    end
    $display("[%0t] median floor after the restart: lane 1 %0d, lane 4 %0d", $time, median_of(floors_quiet), median_of(floors_step));
    if (real'(median_of(floors_step)) < 1.5 * real'(median_of(floors_quiet)))
      bench_fail("floors of the stepped lane did not seed at the new level");
    disable_lanes(8'h33);
    traffic = 0;
    check_counters(8'h37);
    finish($sformatf("floor_restart: %0d records checked", chk.records));
  endtask

  // --------------------------------------------------------------------------
  // ofdm_startup
  // --------------------------------------------------------------------------
  // A QPSK carrier with symbols of 8 samples around bin 40 of lane 6, about
  // 10 dB over the noise in its centre bins, present from the first word.
  // Its per-bin power is Gaussian-like, so its first integration passes the
  // kurtosis test and seeds the floor. With the floors preset to the noise
  // level before the enable, it is flagged in every integration.
  localparam int CARRIER_FIRST = 36;
  localparam int CARRIER_LAST  = 44;

  // Floor units (mean P times 4) of uniform noise of amplitude a per
  // component through the rectangular window at POWER_SHIFT 16
  function automatic int unsigned noise_floor(int amplitude);
    return int'(real'(amplitude) * real'(amplitude + 1) / 96.0);
  endfunction

  task automatic test_ofdm_startup();
    entry_t e;
    int counts [256];
    real carrier_floor;
    real noise_floor_read;
    int carrier_records;
    int noise_records;
    watchdog_cycles = 100000;
    power_on();
    wr(INT_LEN, 32);
    chk.track[6] = LOOSE;
    lane_period[6] = $rtoi(period_ns * 1000.0 * 4.2);
    lane_noise[6] = 4096;
    lane_tone_bin[6] = 40;
    lane_tone_amp[6] = 4096;
    lane_symbol[6] = 8;
    traffic = 1;
    enable_lanes(8'h40);
    wait_sweeps(8'h40, 3);
    disable_lanes(8'h40);

    // Carrier seeded its own floor at its level and is not flagged
    carrier_records = 0;
    carrier_floor = 0.0;
    for (int b = CARRIER_FIRST; b <= CARRIER_LAST; b++) begin
      carrier_records += chk.bin_count[6 * 256 + b];
      read_entry(6, b, e);
      if (!e.seeded) bench_fail($sformatf("carrier bin %0d unseeded after three sweeps: %s", b, entry_text(e)));
      carrier_floor += real'(e.floor) / real'(CARRIER_LAST - CARRIER_FIRST + 1);
    end
    noise_floor_read = 0.0;
    for (int b = 160; b < 176; b++) begin
      read_entry(6, b, e);
      if (!e.seeded) bench_fail($sformatf("noise bin %0d unseeded after three sweeps", b));
      noise_floor_read += real'(e.floor) / 16.0;
    end
    $display("[%0t] carrier floors %.0f, noise floors %.0f (expected %0d), %0d carrier records", $time,
             carrier_floor, noise_floor_read, noise_floor(4096), carrier_records);
    if (carrier_records > 2) bench_fail($sformatf("carrier flagged in %0d integrations after seeding its floor", carrier_records));
    if (carrier_floor < 4.0 * noise_floor_read) bench_fail("carrier floors not above the noise floors");
    if (noise_floor_read < 0.75 * noise_floor(4096) || noise_floor_read > 1.3 * noise_floor(4096))
      bench_fail("noise floors far from the expected noise level");

    // Floors preset to the noise level, then the carrier is flagged
    for (int b = 0; b < 256; b++) counts[b] = chk.bin_count[6 * 256 + b];
    wr(floor_address(6, 0, 1), 0);
    for (int b = 0; b < 256; b++) wr(floor_address(6, b, 0), {5'b0, 1'b1, 26'(noise_floor(4096))});
    enable_lanes(8'h40);
    wait_sweeps(8'h40, 2);
    disable_lanes(8'h40);
    traffic = 0;
    for (int b = CARRIER_FIRST; b <= CARRIER_LAST; b++) begin
      read_entry(6, b, e);
      if (chk.bin_count[6 * 256 + b] - counts[b] < 2 || e.duty < 2)
        bench_fail($sformatf("carrier bin %0d flagged %0d times over preset floors, entry %s", b,
                             chk.bin_count[6 * 256 + b] - counts[b], entry_text(e)));
    end
    noise_records = 0;
    for (int b = 100; b < 221; b++) noise_records += chk.bin_count[6 * 256 + b] - counts[b];
    $display("[%0t] preset floors: carrier flagged in every integration, %0d records of 121 noise bins", $time, noise_records);
    if (noise_records > 4) bench_fail($sformatf("%0d records of noise bins over preset floors", noise_records));
    check_counters(8'h40);
    finish($sformatf("ofdm_startup: %0d records checked", chk.records));
  endtask

  // --------------------------------------------------------------------------
  // flush_rate
  // --------------------------------------------------------------------------
  // Lanes 0 to 4 disabled and enabled again while their words keep arriving
  // at the full rate: enabled 20, 600 and 1200 core cycles into the flush,
  // enabled, disabled and enabled during it, and enabled long after it.
  // Words that arrive while a lane is disabled or flushing are discarded
  // uncounted, so no word may be counted lost.
  task automatic at_cycle(input longint cycle);
    while (core_cycle < cycle) @(posedge core_clk);
  endtask

  task automatic set_enable(input int lane, input bit value);
    if (value) lane_mask = lane_mask | (8'h01 << lane);
    else begin
      lane_mask = lane_mask & ~(8'h01 << lane);
      chk.flushing[lane] = 1;
    end
    wr(LANE_ENABLE, lane_mask);
  endtask

  task automatic test_flush_rate();
    int flush_count [8];
    logic [31:0] data;
    logic [31:0] frames_before [5];
    longint start;
    watchdog_cycles = 120000;
    power_on();
    wr(INT_LEN, 8);
    every_bin_occupied();
    wr(IRQ_ENABLE, 2);
    traffic = 1;
    enable_lanes(8'hFF);
    wait_sweeps(8'hFF, 1);

    for (int l = 0; l < 5; l++) begin
      chk.track[l] = UNCHECKED;
      lane_accept[l] = 0;
      chk.flushing[l] = 1;
      flush_count[l] = chk.flush_eos[l];
    end
    lane_mask = 8'hE0;
    wr(LANE_ENABLE, lane_mask);
    start = core_cycle;
    at_cycle(start + 20);
    set_enable(1, 1);
    at_cycle(start + 300);
    set_enable(4, 1);
    at_cycle(start + 600);
    set_enable(2, 1);
    at_cycle(start + 700);
    set_enable(4, 0);
    at_cycle(start + 900);
    set_enable(4, 1);
    at_cycle(start + 1200);
    set_enable(3, 1);
    while (chk.flush_eos[0] == flush_count[0]) cycles(16);
    cycles(3000);
    set_enable(0, 1);
    for (int l = 0; l < 5; l++) rd(LANE_FRAMES + 16'(4 * l), frames_before[l]);

    // A sweep of lane 0 from its enable takes more than 20 frames, well
    // over the 8 that each lane must count
    wait_sweeps(8'h1F, 1);

    for (int l = 0; l < 5; l++) begin
      rd(LANE_FRAMES + 16'(4 * l), data);
      if (data < frames_before[l] + 8) bench_fail($sformatf("lane %0d counts %0d frames after its enable, %0d before",
                                                            l, data, frames_before[l]));
    end
    for (int l = 0; l < 8; l++) expect_read(LANE_DROPPED + 16'(4 * l), 0, "LANE_DROPPED after enables during flushes");
    rd(STATUS, data);
    if (data[23:16] != 0) bench_fail($sformatf("STATUS 0x%08h shows lost words after enables during flushes", data));
    rd(IRQ_STATUS, data);
    if (data[1] || irq) bench_fail($sformatf("lost-word interrupt after enables during flushes: IRQ_STATUS 0x%08h irq %b", data, irq));

    for (int l = 0; l < 5; l++) lane_run[l] = 0;
    disable_lanes(8'hFF);
    traffic = 0;
    for (int l = 0; l < 8; l++) expect_read(LANE_DROPPED + 16'(4 * l), 0, "LANE_DROPPED after the last flush");
    check_counters(8'hE0);
    check_parked();
    finish($sformatf("flush_rate: %0d records checked", chk.records));
  endtask

  // --------------------------------------------------------------------------
  // reset_traffic
  // --------------------------------------------------------------------------
  // axi_rst_n alone and core_rst_n alone while every lane takes words, each
  // followed by accesses in the first AXI4-Lite cycle after its release and,
  // for the core reset, a lane word in the first lane cycle.
  task automatic test_reset_traffic();
    int flush_count [8];
    logic [31:0] data;
    logic [1:0] write_status;
    logic [1:0] read_status;
    realtime released;
    realtime write_accepted;
    realtime write_answered;
    realtime read_accepted;
    realtime read_answered;
    watchdog_cycles = 200000;
    power_on();
    wr(INT_LEN, 8);
    every_bin_occupied();
    limits_zero(8'h10);
    traffic = 1;
    enable_lanes(8'hFF);
    wait_sweeps(8'hFF, 1);

    // axi_rst_n alone
    cycles(stimulus.range(50, 400));
    #(period_ns / 4.0);
    for (int l = 0; l < 8; l++) begin
      flush_count[l] = chk.flush_eos[l];
      chk.flushing[l] = 1;
    end
    axi_rst_n = 1'b0;
    config_reset();
    cycles(8);
    #(period_ns / 4.0);
    axi_rst_n = 1'b1;
    released = $realtime;
    thresholds_settled();
    // lanes without limits are judged on the reset thresholds without records
    for (int i = 0; i < 2048; i++) if (i / 256 != 4) chk.known[i] = 0;
    announce_write(INT_LEN, 8);
    fork
      axil_write(INT_LEN, 8, 4'hF, write_status, write_accepted, write_answered);
      axil_read(ID, data, read_status, read_accepted, read_answered);
    join
    note_write(INT_LEN, 8);
    $display("[%0t] axi_rst_n alone: write and read presented at the release taken %0d and %0d core cycles after it",
             $time, cycles_between(released, write_accepted), cycles_between(released, read_accepted));
    if (write_status != OKAY || read_status != OKAY || data != 32'h534B5401)
      bench_fail($sformatf("accesses after axi_rst_n answered %0d and %0d, ID 0x%08h", write_status, read_status, data));
    wait_flush(8'hFF, flush_count);
    for (int l = 0; l < 8; l++) lane_run[l] = 0;
    settle_lanes(8'hFF);
    every_bin_occupied();
    enable_lanes(8'hFF);
    wait_sweeps(8'hFF, 1);

    // core_rst_n alone
    cycles(stimulus.range(50, 400));
    #(period_ns / 4.0);
    for (int l = 0; l < 8; l++) lane_accept[l] = 0;
    core_rst_n = 1'b0;
    chk.core_reset();
    chk.accounting[4] = 0;
    cycles(16);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    released = $realtime;
    stop_after_next_edge();
    axil_read(ID, data, read_status, read_accepted, read_answered);
    $display("[%0t] core_rst_n alone: read presented at the release taken %0d core cycles after it", $time,
             cycles_between(released, read_accepted));
    if (read_status != OKAY || data != 32'h534B5401) bench_fail($sformatf("ID after core_rst_n answered %0d with 0x%08h", read_status, data));
    wait_init();
    settle_lanes(8'hFF);
    start_lanes(8'hFF);
    wait_sweeps(8'hFF, 1);
    disable_lanes(8'hFF);
    traffic = 0;
    check_counters(8'hFF);
    check_parked();
    finish($sformatf("reset_traffic: %0d records checked", chk.records));
  endtask

  // --------------------------------------------------------------------------
  // reset_min_together, reset_min_alone
  // --------------------------------------------------------------------------
  // From the random start state of the simulator, every reset at its
  // minimum length: all asserted together, or each alone in turn.
  task automatic lane_release_minimum(input int lane);
    fork
      repeat (4) lane_rise(lane);
      repeat (16) @(posedge core_clk);
    join
    #(0.05);
    lane_rst_n[lane] = 1'b1;
  endtask

  task automatic test_reset_min(input bit together);
    entry_t e;
    logic [31:0] status;
    watchdog_cycles = 80000;
    start_resets = 0;
    if (run_index != 0) bench_fail("a test of resets from a random start must be the first of its run");
    #(0.1);
    if (together) begin
      core_rst_n = 1'b0;
      axi_rst_n = 1'b0;
      lane_rst_n = '0;
      fork
        begin
          cycles(16);
          #(period_ns / 4.0);
          core_rst_n = 1'b1;
          cycles(8);
          #(period_ns / 4.0);
          axi_rst_n = 1'b1;
        end
        lane_release_minimum(0);
        lane_release_minimum(1);
        lane_release_minimum(2);
        lane_release_minimum(3);
        lane_release_minimum(4);
        lane_release_minimum(5);
        lane_release_minimum(6);
        lane_release_minimum(7);
      join
    end else begin
      core_rst_n = 1'b0;
      cycles(16);
      #(period_ns / 4.0);
      core_rst_n = 1'b1;
      cycles(2);
      #(period_ns / 4.0);
      axi_rst_n = 1'b0;
      cycles(8);
      #(period_ns / 4.0);
      axi_rst_n = 1'b1;
      for (int l = 0; l < 8; l++) begin
        lane_rst_n[l] = 1'b0;
        lane_release_minimum(l);
      end
    end
    $display("[%0t] resets of minimum length %s, from a random start", $time, together ? "together" : "alone in turn");

    wait_init();

    // No lane has been enabled since the core reset, so none may flush,
    // whatever the register file held before axi_rst_n reached it. A flush
    // would end while the decision pipeline initializes, and its
    // end-of-sweep record follow it.
    cycles(100);
    no_flush_since_reset("resets of minimum length");
    expect_reset_values("register after resets of minimum length");
    rd(STATUS, status);
    if (status[15:8] != 8'hFF || status[23:16] != 0 || status[31:24] != 0 || status[7:1] != 0)
      bench_fail($sformatf("STATUS 0x%08h after resets of minimum length", status));
    check_counters(8'hFF);
    for (int l = 0; l < 8; l++) expect_read(LANE_DROPPED + 16'(4 * l), 0, "LANE_DROPPED after resets of minimum length");
    for (int i = 0; i < 2048; i += 127) begin
      expect_read(limit_address(i / 256, i % 256), 32'hFFFF, "limit after resets of minimum length");
      read_entry(i / 256, i % 256, e);
      if (e.seeded || e.floor != 0 || e.duty != 0)
        bench_fail($sformatf("floor entry %0d after resets of minimum length: %s", i, entry_text(e)));
    end

    wr(INT_LEN, 4);
    every_bin_occupied();
    limits_zero(8'h81);
    traffic = 1;
    enable_lanes(8'hFF);
    wait_sweeps(8'hFF, 2);
    disable_lanes(8'hFF);
    traffic = 0;
    check_counters(8'hFF);
    check_parked();
    finish($sformatf("reset_min_%s: %0d records checked", together ? "together" : "alone", chk.records));
  endtask

  // --------------------------------------------------------------------------
  // parked
  // --------------------------------------------------------------------------
  // Every lane disabled with lane_valid low, the sequencers idle and every
  // clock running. STATUS is read without a pause through the measured
  // window and must show every lane parked. +leave_enabled=N leaves lane N
  // enabled with its words arriving, which the check must catch.
  localparam int PARKED_SETTLE = 256;
  localparam int PARKED_CYCLES = 4096;

  bit scan_clock_on = 0;

  task automatic test_parked();
    int leave;
    int polls;
    longint start;
    logic [31:0] status;
    watchdog_cycles = 20000;
    scan_clock_on = 1;
    fork
      while (scan_clock_on || scan_clk) #(5.0) scan_clk = ~scan_clk;
    join_none
    power_on();
    if ($value$plusargs("leave_enabled=%d", leave)) begin
      chk.track[leave] = UNCHECKED;
      enable_lanes(8'h01 << leave);
      $display("[%0t] lane %0d left enabled with its words arriving", $time, leave);
    end
    cycles(PARKED_SETTLE);
    start = core_cycle;
    polls = 0;
    while (core_cycle < start + PARKED_CYCLES) begin
      rd(STATUS, status);
      polls++;
      if (status[15:8] != 8'hFF || !status[0])
        bench_fail($sformatf("STATUS 0x%08h %0d core cycles into the parked window: lanes %b not parked",
                             status, core_cycle - start, ~status[15:8]));
    end
    expect_read(LANE_ENABLE, 0, "LANE_ENABLE after the parked window");
    $display("FIGURE parked_cycles %0d", PARKED_CYCLES);
    scan_clock_on = 0;
    finish($sformatf("parked: every lane parked through %0d core cycles, %0d STATUS reads", PARKED_CYCLES, polls));
  endtask

  // --------------------------------------------------------------------------
  // kurtosis_rows
  // --------------------------------------------------------------------------
  // Thresholds with a single nibble of 1 put the product rows of KURT_LO and
  // KURT_HI times M-1 one at a time on the window's edges; a bit of such a
  // row carries 2^b / (M-1) of the threshold, about 10% to 80% at M near 11.
  // A tone of amplitude a over uniform noise of amplitude A has a kurtosis
  // estimate near 2 / (384 a^2 / A^2), so each lane carries a comb of 16
  // tones within 1.4 times in amplitude, whose estimates straddle one of
  // the thresholds 2^-14, 2^-10, 2^-6 and 2^-2: lanes 4, 3, 1 and 6. Every
  // lane-bin gives a record (limits 0).
  localparam int THRESHOLD_PHASES = 6;
  localparam int NEAR_LEAST = 8;

  task automatic test_kurtosis_rows();
    logic [15:0] lows  [THRESHOLD_PHASES] = '{16'h0001, 16'h0010, 16'h1000, 16'h0100, 16'h0000, 16'h0000};
    logic [15:0] highs [THRESHOLD_PHASES] = '{16'h0100, 16'h1000, 16'hF000, 16'hF000, 16'h0001, 16'h0010};
    int comb_lane  [4] = '{1, 3, 4, 6};
    int comb_noise [4] = '{2048, 512, 128, 2048};
    int comb_level [4] = '{1008, 1008, 1008, 252};
    int near_lo_before;
    int near_hi_before;
    watchdog_cycles = 160000;
    power_on();
    wr(INT_LEN, 8);
    foreach (comb_lane[i]) begin
      lane_noise[comb_lane[i]] = comb_noise[i];
      lane_tone_bin[comb_lane[i]] = 8;
      lane_tone_count[comb_lane[i]] = 16;
      lane_tone_spacing[comb_lane[i]] = 15;
      lane_tone_ratio[comb_lane[i]] = 32;
      lane_tone_amp[comb_lane[i]] = comb_level[i];
    end
    limits_zero(8'h5A);
    traffic = 1;
    enable_lanes(8'h5A);
    for (int p = 0; p < THRESHOLD_PHASES; p++) begin
      near_lo_before = chk.near_lo;
      near_hi_before = chk.near_hi;
      wr(KURT_LO, lows[p]);
      wr(KURT_HI, highs[p]);
      wait_sweeps(8'h5A, 2);
      $display("[%0t] KURT_LO 0x%04h KURT_HI 0x%04h: %0d records near the lower and %0d near the upper threshold",
               $time, lows[p], highs[p], chk.near_lo - near_lo_before, chk.near_hi - near_hi_before);
      if (lows[p] != 0 && chk.near_lo - near_lo_before < NEAR_LEAST)
        bench_fail($sformatf("only %0d records near KURT_LO 0x%04h", chk.near_lo - near_lo_before, lows[p]));
      if (highs[p] != 16'hF000 && chk.near_hi - near_hi_before < NEAR_LEAST)
        bench_fail($sformatf("only %0d records near KURT_HI 0x%04h", chk.near_hi - near_hi_before, highs[p]));
    end
    check_kurtosis_split();
    disable_lanes(8'h5A);
    traffic = 0;
    check_counters(8'h5A);
    finish($sformatf("kurtosis_rows: %0d records checked", chk.records));
  endtask

  // --------------------------------------------------------------------------
  // flight_writes
  // --------------------------------------------------------------------------
  // Floor writes are issued a lead of 2 to 41 core cycles before the record
  // of their lane-bin on one lane with every lane-bin recorded, in steps of
  // 1, so that across the scan some reach the lane-bin before the pipeline
  // reads it, some between its read and its write-back, and some after. The
  // last bin of each sweep, just ahead of the end-of-sweep item, and bin 0,
  // which an end-of-sweep item's fields resemble, are among the targets.
  // Each written entry must stand.
  //
  // Sweeps start every INT_LEN frames, but the order of the reads inside a
  // sweep is not repeated. It follows the phase of the readout link against
  // the passes, and every aimed write moves the rest of its sweep by the
  // slot that it takes. Each write is therefore aimed from the sweep in
  // progress. The latest record is looked up in the earlier sweep that
  // agrees longest with the records before it, and the target is the
  // lane-bin that follows it there at the target's distance, counting only
  // lane-bins not yet recorded in this sweep. Its time is the latest
  // record's plus that sweep's spacing over the same distance. Before the
  // first record, the sweep's start stands in for the latest record.
  localparam int FLIGHT_ROUNDS     = 3;
  localparam int FLIGHT_REFERENCES = FLIGHT_ROUNDS + 2;
  localparam int FLIGHT_INT_LEN    = 16;
  localparam int FLIGHT_CONTEXT    = 20;
  localparam int FLIGHT_LANDED     = 60;

  task automatic test_flight_writes();
    int      reference_bin [FLIGHT_REFERENCES][256];
    realtime reference_time [FLIGHT_REFERENCES][256];
    int      reference_position [FLIGHT_REFERENCES][256];
    int      reference_size [FLIGHT_REFERENCES];
    bit      reference_aimed [FLIGHT_REFERENCES];
    int      references;
    int      target_position [$];
    int      target_lead [$];
    int      aimed_bin [$];
    int      aimed_latency [$];
    int      late_latency [$];
    realtime aimed_time [$];
    int      written_bins [$];
    real     frame_ns;
    realtime start_period;
    realtime sweep_start;
    int      early;
    int      late;
    int      in_flight;
    int      landed;
    int      skipped;
    int      count;
    int      late_lead;
    int      early_lead;
    int      quickest;
    watchdog_cycles = 80000;
    power_on();
    every_bin_occupied();
    wr(INT_LEN, FLIGHT_INT_LEN);
    wr(floor_address(2, 0, 1), 32'h0155);
    traffic = 1;
    enable_lanes(8'h04);

    early = 0;
    late = 0;
    landed = 0;
    skipped = 0;
    count = 0;
    late_lead = -1;
    early_lead = 1000;
    quickest = 1000;
    frame_ns = 32.0 * (real'(lane_period[2]) + ((lane_drift[2] == 0) ? 0.0 : 1.0 / real'(lane_drift[2]))) / 1000.0;

    // Two undisturbed sweeps, then one aimed round in each sweep
    references = 0;
    while (references < FLIGHT_REFERENCES) begin
      if (references < 2) wait_sweeps(8'h04, 1);
      else begin
        int round;
        int sweep;
        int known;
        bit recorded [256];
        round = references - 2;

        // Targets in position order, each with its lead. The positions move
        // by 3 from round to round, so that a lane-bin whose write is still
        // pending from the last round is seldom aimed at again.
        target_position.delete();
        target_lead.delete();
        for (int p = 4 + 3 * round; p < 256; p += 9) target_position.push_back(p);
        target_position.push_back(255);
        target_position.push_back(0);
        foreach (target_position[i]) target_lead.push_back(2 + (i * 7 + round * 13) % 40);
        for (int i = 0; i < target_position.size(); i++)
          for (int j = i + 1; j < target_position.size(); j++)
            if (target_position[j] < target_position[i]) begin
              int v;
              v = target_position[i]; target_position[i] = target_position[j]; target_position[j] = v;
              v = target_lead[i]; target_lead[i] = target_lead[j]; target_lead[j] = v;
            end

        sweep = chk.normal_eos[2];
        sweep_start = reference_time[references - 1][0] + FLIGHT_INT_LEN * frame_ns;
        known = 0;
        foreach (recorded[b]) recorded[b] = 0;
        aimed_bin.delete();
        aimed_latency.delete();
        aimed_time.delete();
        foreach (target_position[i]) begin
          bit first_look;
          first_look = 1;
          forever begin
            int seen;
            int best;
            int best_score;
            int anchor;
            int distance;
            int bin;
            realtime planned;
            while (known < chk.order[2].size()) begin
              recorded[chk.order[2][known]] = 1;
              known++;
            end
            seen = known;
            if (chk.normal_eos[2] != sweep || seen > target_position[i]) begin
              skipped++;
              break;
            end

            // Lane-bin at the target's distance past the latest record, from
            // the earlier sweep agreeing longest up to that record,
            // undisturbed and then latest first. Lane-bins recorded already
            // in this sweep are passed over.
            distance = target_position[i] - ((seen == 0) ? 0 : seen - 1);
            best = -1;
            best_score = -1;
            anchor = 0;
            bin = -1;
            for (int r = 0; r < references; r++) begin
              int q;
              int agree;
              int score;
              int found;
              int n;
              q = (seen == 0) ? 0 : reference_position[r][chk.order[2][seen - 1]];
              if (q < 0 || q + distance >= reference_size[r]) continue;
              agree = 0;
              while (agree < FLIGHT_CONTEXT && agree <= q && agree < seen
                     && reference_bin[r][q - agree] == chk.order[2][seen - 1 - agree]) agree++;
              score = 2 * agree + !reference_aimed[r];
              if (score < best_score) continue;
              found = (distance == 0) ? reference_bin[r][q] : -1;
              n = 0;
              for (int p = q + 1; p < reference_size[r] && found < 0; p++) begin
                if (recorded[reference_bin[r][p]]) continue;
                n++;
                if (n == distance) found = reference_bin[r][p];
              end
              if (found < 0) continue;
              best = r;
              best_score = score;
              anchor = q;
              bin = found;
            end

            // With no prediction yet, wait for the next record
            if (bin < 0) begin
              @(posedge core_clk);
              continue;
            end
            planned = (seen == 0) ? sweep_start : chk.order_time[2][seen - 1];
            planned += reference_time[best][anchor + distance] - reference_time[best][anchor] - real'(target_lead[i]) * period_ns;

            if ($realtime >= planned) begin
              entry_t e;
              int latency;
              // the model follows one pending write per entry
              if ((first_look && $realtime > planned + period_ns) || chk.write_pending[512 + bin]) begin
                skipped++;
                break;
              end
              e.seeded = stimulus.range(0, 1);
              e.floor = stimulus.range(1, 32'h003F_FFFF);
              aimed_time.push_back($realtime);
              timed_memory_write(floor_address(2, bin, 0), {5'b0, e.seeded, e.floor[25:0]}, latency);
              aimed_bin.push_back(bin);
              aimed_latency.push_back(latency);
              written_bins.push_back(bin);
              if (latency < quickest) quickest = latency;
              count++;
              break;
            end
            first_look = 0;
            @(posedge core_clk);
          end
        end
        while (chk.normal_eos[2] == sweep) cycles(8);

        // The record after each write shows whether the write reached the
        // entry before the pipeline read it
        foreach (aimed_bin[i]) begin
          int lead;
          if (chk.record_time[512 + aimed_bin[i]] < aimed_time[i]) continue;
          lead = cycles_between(aimed_time[i], chk.record_time[512 + aimed_bin[i]]);
          if (lead <= FLIGHT_LANDED) landed++;
          if (chk.record_written[512 + aimed_bin[i]]) begin
            early++;
            if (lead < early_lead) early_lead = lead;
          end else begin
            late++;
            late_latency.push_back(aimed_latency[i]);
            if (lead > late_lead) late_lead = lead;
          end
        end
      end

      // The sweep just ended joins the references
      if (chk.previous_order[2].size() != 256 && references < 2)
        bench_fail($sformatf("lane 2 sweep of %0d records, the aims need all 256", chk.previous_order[2].size()));
      reference_size[references] = chk.previous_order[2].size();
      for (int b = 0; b < 256; b++) reference_position[references][b] = -1;
      foreach (chk.previous_order[2][p]) begin
        reference_bin[references][p] = chk.previous_order[2][p];
        reference_time[references][p] = chk.previous_order_time[2][p];
        reference_position[references][chk.previous_order[2][p]] = p;
      end
      reference_aimed[references] = (references >= 2);
      references++;

      // Sweep starts against INT_LEN frames of lane 2's words
      if (references == 2) begin
        start_period = reference_time[1][0] - reference_time[0][0];
        $display("[%0t] lane 2 sweeps start %.1f core cycles apart, INT_LEN frames take %.1f", $time,
                 start_period / period_ns, FLIGHT_INT_LEN * frame_ns / period_ns);
        if (start_period - FLIGHT_INT_LEN * frame_ns > 2.0 * period_ns || FLIGHT_INT_LEN * frame_ns - start_period > 2.0 * period_ns)
          bench_fail("lane 2 sweeps do not start every INT_LEN frames, the aims would miss");
      end
    end

    // A write that waited for the write-back of its lane-bin is answered
    // later than the quickest
    in_flight = 0;
    foreach (late_latency[i]) if (late_latency[i] > quickest + 2) in_flight++;
    $display("[%0t] %0d aimed floor writes: %0d read by the pipeline (records from %0d cycles after the write), %0d after its read (records up to %0d cycles after), %0d of them held for the write-back, %0d skipped",
             $time, count, early, early_lead, late, late_lead, in_flight, skipped);
    $display("[%0t] %0d records within %0d core cycles of their aimed writes", $time, landed, FLIGHT_LANDED);
    if (early < 5 || late < 5) bench_fail("the aimed writes do not straddle the pipeline's read of their lane-bins");
    if (in_flight < 5) bench_fail("too few aimed writes meet their lane-bin between its read and its write-back");
    wait_sweeps(8'h04, 1);
    disable_lanes(8'h04);
    traffic = 0;
    foreach (written_bins[i]) begin
      entry_t e;
      read_entry(2, written_bins[i], e);
      if (e != chk.final_entry(512 + written_bins[i]))
        bench_fail($sformatf("floor entry of lane 2 bin %0d after aimed writes: %s, expected %s", written_bins[i],
                             entry_text(e), entry_text(chk.final_entry(512 + written_bins[i]))));
    end
    check_counters(8'h04);
    finish($sformatf("flight_writes: %0d records checked, worst memory access %0d core cycles", chk.records, worst_latency));
  endtask

  // --------------------------------------------------------------------------
  // transfer_resets
  // --------------------------------------------------------------------------
  // axi_rst_n and core_rst_n each asserted in every core cycle of a limit
  // write, a floor write and a window write, from the edge that takes the
  // address to one cycle after the response. After axi_rst_n the addressed
  // word is written whole or not at all and no response is given; after
  // core_rst_n the memories start again, so the write is not made, and it is
  // answered SLVERR. The next access is presented in the first AXI4-Lite
  // cycle after the release, to another word of the same kind. Limits and
  // floors are read back whole after each kind's trials, windows through
  // the records of frames that every coefficient enters.
  localparam int LIMIT_KIND  = 0;
  localparam int FLOOR_KIND  = 1;
  localparam int WINDOW_KIND = 2;

  // The request crosses into the core within 5 core cycles of the address
  // handshake (Interface specification, section 6), so from then on the
  // transfer is in flight: made whole after axi_rst_n, not made and answered
  // SLVERR after core_rst_n. Before that either outcome is allowed.
  localparam int ISSUED_BY = 5;

  int unsigned limit_image [2048];
  entry_t      floor_image [2048];
  int          made [3][2];
  int          not_made [3][2];

  function automatic string kind_name(int kind);
    case (kind)
      LIMIT_KIND: return "limit";
      FLOOR_KIND: return "floor";
      default:    return "window";
    endcase
  endfunction

  // Lane-bin or coefficient of a trial, a different one for every trial
  function automatic int trial_lane(int trial, bit second);
    return (trial + (second ? 3 : 0)) % 8;
  endfunction

  function automatic int trial_place(int trial, bit second);
    return (11 + 23 * trial + (second ? 101 : 0)) % 256;
  endfunction

  function automatic logic [15:0] trial_address(int kind, int trial, bit second);
    case (kind)
      LIMIT_KIND: return limit_address(trial_lane(trial, second), trial_place(trial, second));
      FLOOR_KIND: return floor_address(trial_lane(trial, second), trial_place(trial, second), 0);
      default:    return WINDOW + 16'(trial_lane(trial, 0) * 16'h400 + trial_place(trial, second) * 4);
    endcase
  endfunction

  function automatic logic [31:0] trial_data(int kind, int trial, bit second);
    case (kind)
      LIMIT_KIND: return 32'h1000 + 32'(trial * 16) + 32'(second);
      FLOOR_KIND: return {5'b0, 1'b1, 26'h10000 + 26'(trial * 257) + 26'(second)};
      default:    return 32'd1000 + 32'(trial * 50) + 32'(second * 7);
    endcase
  endfunction

  function automatic void images_reset();
    for (int i = 0; i < 2048; i++) begin
      limit_image[i] = 32'hFFFF;
      floor_image[i] = '{seeded: 0, floor: 0, duty: 0};
    end
  endfunction

  // Reset a quarter cycle after core edge offset of the transfer, counted
  // from the edge that takes the address
  task automatic reset_in_transfer(input bit core, input int offset, output realtime asserted);
    @(axil.aw_taken);
    @(posedge core_clk);
    repeat (offset) @(posedge core_clk);
    #(period_ns / 4.0);
    asserted = $realtime;
    if (core) begin
      for (int l = 0; l < 8; l++) lane_accept[l] = 0;
      core_rst_n = 1'b0;
      chk.core_reset();
      images_reset();
      cycles(16);
      #(period_ns / 4.0);
      core_rst_n = 1'b1;
    end else begin
      axi_rst_n = 1'b0;
      config_reset();
      cycles(8);
      #(period_ns / 4.0);
      axi_rst_n = 1'b1;
      thresholds_settled();
      staged_duty = '0;
    end
  endtask

  // The cut write, then the next access at the release, for axi_rst_n a
  // write of the same kind, for core_rst_n a read of ID and then that write.
  // A write whose transfer was not yet issued when core_rst_n stopped
  // axi_clk is a new access after the release: held until the memories
  // are initialized, then made and answered OKAY (late is set).
  task automatic cut_write(input int kind, input bit core, input int offset, input int trial,
                           output logic [1:0] resp, output bit late);
    realtime answered;
    realtime asserted;
    realtime accepted;
    realtime read_accepted;
    realtime read_answered;
    logic [31:0] data;
    logic [1:0] read_status;
    logic [1:0] second_status;
    int latency;
    fork
      axil_write(trial_address(kind, trial, 0), trial_data(kind, trial, 0), 4'hF, resp, accepted, answered);
      begin
        reset_in_transfer(core, offset, asserted);
        if (core) begin
          axil_read(ID, data, read_status, read_accepted, read_answered);
          if (read_status != OKAY || data != 32'h534B5401)
            bench_fail($sformatf("ID read at the release of core_rst_n answered %0d with 0x%08h", read_status, data));
        end
      end
    join
    late = 0;
    if (core) begin
      late = resp == OKAY && answered > asserted + 3.0 * period_ns;
      if (resp != SLVERR && resp != OKAY)
        bench_fail($sformatf("%s write cut by core_rst_n at cycle %0d answered %0d", kind_name(kind), offset, resp));
      if (late && offset >= ISSUED_BY)
        bench_fail($sformatf("%s write in flight at core_rst_n, cycle %0d, answered OKAY after the release", kind_name(kind), offset));
    end else if (answered != AXIL_ABORTED && resp != OKAY) begin
      bench_fail($sformatf("%s write answered %0d before axi_rst_n", kind_name(kind), resp));
    end
    write_resp(trial_address(kind, trial, 1), trial_data(kind, trial, 1), 4'hF, second_status, latency);
    if (second_status != OKAY)
      bench_fail($sformatf("%s write after the release answered %0d", kind_name(kind), second_status));
  endtask

  task automatic memory_trial(input int kind, input bit core, input int offset, input int trial);
    int index;
    int second;
    int lane;
    int bin;
    logic [1:0] resp;
    bit late;
    logic [31:0] data;
    entry_t e;
    entry_t written;
    index = trial_lane(trial, 0) * 256 + trial_place(trial, 0);
    second = trial_lane(trial, 1) * 256 + trial_place(trial, 1);
    if (kind == FLOOR_KIND) begin
      wr(floor_address(index / 256, index % 256, 1), 32'h100 + 32'(trial));
      written = '{seeded: 1, floor: trial_data(kind, trial, 0) & 32'h3FF_FFFF, duty: 32'h100 + 32'(trial)};
    end
    cut_write(kind, core, offset, trial, resp, late);
    if (core) wait_init();

    // Addressed word whole or untouched
    if (kind == LIMIT_KIND) begin
      rd(limit_address(index / 256, index % 256), data);
      if (data == trial_data(kind, trial, 0) && (!core || late)) begin
        limit_image[index] = data;
        made[kind][core]++;
      end else if (data == limit_image[index] && (core || offset < ISSUED_BY)) not_made[kind][core]++;
      else bench_fail($sformatf("limit of lane-bin %0d reads 0x%04h after %s at cycle %0d of its write of 0x%04h, before 0x%04h",
                                index, data, core ? "core_rst_n" : "axi_rst_n", offset, trial_data(kind, trial, 0), limit_image[index]));
      limit_image[second] = trial_data(kind, trial, 1);
    end else begin
      read_entry(index / 256, index % 256, e);
      if (e == written && (!core || late)) begin
        floor_image[index] = e;
        made[kind][core]++;
      end else if (e == floor_image[index] && (core || offset < ISSUED_BY)) not_made[kind][core]++;
      else bench_fail($sformatf("floor entry %0d reads %s after %s at cycle %0d of its write of %s, before %s", index,
                                entry_text(e), core ? "core_rst_n" : "axi_rst_n", offset, entry_text(written),
                                entry_text(floor_image[index])));
      floor_image[second] = '{seeded: 1, floor: trial_data(kind, trial, 1) & 32'h3FF_FFFF, duty: core ? 32'h100 + 32'(trial) : 0};
    end

    // The second word, and the words a wrong address or lane would hit; after
    // axi_rst_n every word is read back at the end, since none is cleared
    if (!core) return;
    bin = index % 256;
    lane = index / 256;
    for (int l = 0; l < 8; l++) check_word(kind, l * 256 + bin);
    check_word(kind, lane * 256 + (bin + 1) % 256);
    check_word(kind, lane * 256 + (bin + 255) % 256);
    check_word(kind, 0);
    check_word(kind, second);
  endtask

  task automatic check_word(input int kind, input int index);
    logic [31:0] data;
    entry_t e;
    if (kind == LIMIT_KIND) begin
      rd(limit_address(index / 256, index % 256), data);
      if (data != limit_image[index])
        bench_fail($sformatf("limit of lane-bin %0d reads 0x%04h, expected 0x%04h", index, data, limit_image[index]));
    end else begin
      read_entry(index / 256, index % 256, e);
      if (e != floor_image[index])
        bench_fail($sformatf("floor entry %0d reads %s, expected %s", index, entry_text(e), entry_text(floor_image[index])));
    end
  endtask

  task automatic read_back_all(input int kind);
    for (int i = 0; i < 2048; i++) check_word(kind, i);
    $display("[%0t] every %s word read back", $time, kind_name(kind));
  endtask

  // Coefficients: the lane's records over frames after the trial check every
  // coefficient of the lane
  task automatic window_frames(input logic [7:0] mask);
    int records_before [8];
    int guard;
    bit waiting;
    for (int l = 0; l < 8; l++) records_before[l] = chk.bin_records[l];
    enable_lanes(mask);
    guard = 0;
    do begin
      cycles(32);
      guard += 32;
      waiting = 0;
      for (int l = 0; l < 8; l++)
        if (mask[l] && (chk.bin_records[l] < records_before[l] + 8 || chk.lanes[l].window_open)) waiting = 1;
      if (guard > 20000) bench_fail($sformatf("lanes %b give no records after the window trials", mask));
    end while (waiting);
  endtask

  task automatic window_core_trial(input int offset, input int trial);
    int lane;
    logic [1:0] resp;
    bit late;
    lane = trial_lane(trial, 0);
    cut_write(WINDOW_KIND, 1, offset, trial, resp, late);
    if (late) begin
      chk.lanes[lane].window[trial_place(trial, 0)] = trial_data(WINDOW_KIND, trial, 0);
      made[WINDOW_KIND][1]++;
    end else not_made[WINDOW_KIND][1]++;
    chk.lanes[lane].window[trial_place(trial, 1)] = trial_data(WINDOW_KIND, trial, 1);
    wait_init();
    window_frames(8'h01 << lane);
    lane_run[lane] = 0;
    lane_accept[lane] = 0;
    chk.lanes[lane].abandon();
    set_enable(lane, 0);
  endtask

  task automatic window_axi_batch(input int offsets [$], input int first_trial);
    logic [7:0] mask;
    mask = '0;
    foreach (offsets[i]) begin
      int trial;
      int lane;
      logic [1:0] resp;
      bit late;
      trial = first_trial + i;
      lane = trial_lane(trial, 0);
      mask[lane] = 1;
      cut_write(WINDOW_KIND, 0, offsets[i], trial, resp, late);
      if (resp == OKAY) chk.lanes[lane].window[trial_place(trial, 0)] = trial_data(WINDOW_KIND, trial, 0);
      else chk.lanes[lane].open_coefficient(trial_place(trial, 0), trial_data(WINDOW_KIND, trial, 0));
      chk.lanes[lane].window[trial_place(trial, 1)] = trial_data(WINDOW_KIND, trial, 1);
    end
    wr(INT_LEN, 2);
    every_bin_occupied();
    window_frames(mask);
    foreach (offsets[i]) begin
      int trial;
      trial = first_trial + i;
      if (chk.lanes[trial_lane(trial, 0)].window[trial_place(trial, 0)] == trial_data(WINDOW_KIND, trial, 0))
        made[WINDOW_KIND][0]++;
      else if (offsets[i] < ISSUED_BY) not_made[WINDOW_KIND][0]++;
      else bench_fail($sformatf("window write in flight at axi_rst_n, cycle %0d, not made", offsets[i]));
    end
    disable_lanes(mask);
  endtask

  // The kind of transfer comes from the test's name (transfer_limit,
  // transfer_floor, transfer_window), or for transfer_resets from
  // +transfer=limit, floor or window
  task automatic test_transfer_resets();
    string kind_text;
    int kind;
    int span;
    int trial;
    int offsets [$];
    logic [1:0] resp;
    watchdog_cycles = 300000;
    if (current_test != "transfer_resets") kind_text = current_test.substr(9, current_test.len() - 1);
    else if (!$value$plusargs("transfer=%s", kind_text)) kind_text = "limit";
    case (kind_text)
      "limit":  kind = LIMIT_KIND;
      "floor":  kind = FLOOR_KIND;
      "window": kind = WINDOW_KIND;
      default:  bench_fail($sformatf("unknown transfer %s", kind_text));
    endcase
    power_on();
    images_reset();
    every_bin_occupied();
    wr(INT_LEN, 2);
    for (int l = 0; l < 8; l++) lane_period[l] = $rtoi(period_ns * 1000.0 * 4.2);
    traffic = 1;

    // Transfer length, address taken to response
    case (kind)
      LIMIT_KIND: begin
        write_resp(limit_address(7, 250), 32'h0123, 4'hF, resp, span);
        limit_image[7 * 256 + 250] = 32'h0123;
      end
      FLOOR_KIND: begin
        write_resp(floor_address(7, 250, 0), 32'h0400_0123, 4'hF, resp, span);
        floor_image[7 * 256 + 250] = '{seeded: 1, floor: 32'h123, duty: 0};
      end
      default: begin
        write_resp(WINDOW + 16'(7 * 16'h400 + 250 * 4), 32'd30000, 4'hF, resp, span);
        chk.lanes[7].window[250] = 30000;
      end
    endcase
    $display("FIGURE transfer_cycles_%s %0d", kind_name(kind), span);

    trial = 0;
    if (kind != WINDOW_KIND) begin
      for (int offset = 0; offset <= span + 1; offset++) memory_trial(kind, 1, offset, trial++);
      for (int offset = 0; offset <= span + 1; offset++) memory_trial(kind, 0, offset, trial++);
      read_back_all(kind);
    end else begin
      for (int offset = 0; offset <= span + 1; offset++) window_core_trial(offset, trial++);
      // a lane enabled during its flush would prime at a word the model cannot know
      for (int guard = 0; chk.flushing.or() != 0; guard++) begin
        cycles(16);
        if (guard > 2000) bench_fail("flush after the window trials never ends");
      end
      for (int offset = 0; offset <= span + 1; offset++) begin
        offsets.push_back(offset);
        if (offsets.size() == 8 || offset == span + 1) begin
          window_axi_batch(offsets, trial);
          trial += offsets.size();
          offsets.delete();
        end
      end
    end

    $display("[%0t] %s writes: axi_rst_n left %0d made and %0d not made; core_rst_n %0d not made, %0d made after it",
             $time, kind_name(kind), made[kind][0], not_made[kind][0], not_made[kind][1], made[kind][1]);
    traffic = 0;
    finish($sformatf("transfer_resets %s: %0d trials, %0d records checked", kind_name(kind), trial, chk.records));
  endtask

  `include "tb/skt_tb_lane_cases.sv"
  `include "tb/skt_tb_top_cases.sv"
  `include "tb/skt_tb_gate_cases.sv"

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  // +test names one test or a group. The tests of a group run one after
  // another in the order listed, each from a full reset, with a new checker
  // and the stimulus it has when run alone.
  string  run_tests [$];
  int     run_index = 0;
  string  current_test = "";
  longint test_start_cycle = 0;
  event   test_go;

  function automatic void plan_run(input string name);
    case (name)
      "parked":                run_tests = '{"parked", "reset_bypass", "gate_timing"};
      "random_start_together": run_tests = '{"reset_min_together", "reset_traffic"};
      "random_start_alone":    run_tests = '{"reset_min_alone", "reset_cdc"};
      "reset_access":          run_tests = '{"resets", "init_access", "reset_enabled_stopped"};
      "reviews":               run_tests = '{"kurtosis_noise", "floor_restart", "ofdm_startup", "flush_rate"};
      "memory_transfers":      run_tests = '{"transfer_limit", "transfer_floor"};
      "window_writes":         run_tests = '{"window", "transfer_window", "window_reopen"};
      "stream":                run_tests = '{"burst", "backpressure", "saturation", "long_integration", "power_squares"};
      "decisions":             run_tests = '{"kurtosis_rows", "floor_access", "flight_writes"};
      "lane_traffic":          run_tests = '{"lane_toggle", "gaps", "reenable_prime", "idle_flush", "flush_again", "dropped_irq"};
      "readout":               run_tests = '{"readout_restart", "drain_rate"};
      default:                 run_tests = '{name};
    endcase
  endfunction

  function automatic bit known_test(input string name);
    return name inside {"workload", "burst", "resets", "reset_cdc", "floor_access", "backpressure",
                        "lane_toggle", "init_access", "window", "gaps", "long_integration", "saturation",
                        "kurtosis_noise", "floor_restart", "ofdm_startup", "transfer_resets",
                        "transfer_limit", "transfer_floor", "transfer_window",
                        "flush_rate", "reset_traffic", "reset_min_together", "reset_min_alone", "parked",
                        "kurtosis_rows", "flight_writes", "power_squares", "window_reopen",
                        "gate_timing", "reset_bypass", "reenable_prime", "idle_flush", "flush_again",
                        "dropped_irq", "drain_rate", "power_shift_rate", "reset_enabled_stopped",
                        "readout_restart"};
  endfunction

  // Bench state as at time 0
  function automatic void fresh_state();
    chk = new();
    stimulus = new(64'd17);
    lane_mask = '0;
    int_len = 64;
    traffic = 0;
    ready_mode = 0;
    axil_ready_delay = 0;
    staged_duty = '0;
    window_last = '0;
    beats_at_reset = 0;
    worst_latency = 0;
    watchdog_cycles = 400000;
    for (int l = 0; l < 8; l++) begin
      lane_run[l] = 0;
      lane_accept[l] = 0;
      lane_period[l] = LANE_PERIOD_PS;
      lane_phase[l] = 311 * l + 97;
      lane_drift[l] = (l == 0) ? 0 : ((l % 2) ? 1 : -1) * (2 + l);
      lane_noise[l] = 8192;
      lane_tone_bin[l] = 0;
      lane_tone_amp[l] = 0;
      lane_tone_count[l] = 1;
      lane_tone_spacing[l] = 0;
      lane_tone_ratio[l] = 8;
      lane_symbol[l] = 0;
      window_writes[l] = 0;
      watch_bin[l] = -1;
      watched[l] = 0;
    end
    for (int k = 0; k < 3; k++) begin
      made[k] = '{0, 0};
      not_made[k] = '{0, 0};
    end
  endfunction

  task automatic begin_test();
    current_test = run_tests[run_index];
    test_start_cycle = core_cycle;
    if (run_tests.size() > 1) $display("[%0t] test %s", $time, current_test);
    -> test_go;
  endtask

  // The run passes once its last test has ended without a failure. Between
  // tests every reset is asserted and the lane words stop before the
  // checker is replaced.
  task automatic end_test();
    run_index++;
    if (run_index == run_tests.size()) begin
      $display("FIGURE cycles %0d", core_cycle);
      if (failed) $fatal(1, "BENCH FAIL");
      $display("BENCH PASS");
      $finish;
    end
    for (int l = 0; l < 8; l++) begin
      lane_run[l] = 0;
      lane_accept[l] = 0;
    end
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    lane_rst_n = '0;
    cycles(4);
    fresh_state();
    lane_restarts++;
    begin_test();
  endtask

  task automatic await_turn(input string name);
    while (current_test != name) @(test_go);
  endtask

  initial begin
    string name;
    fresh_state();
    if (!$value$plusargs("test=%s", name)) name = "workload";
    plan_run(name);
    $display("[%0t] test %s, core_clk period %.3f ns", $time, name, period_ns);
    foreach (run_tests[i]) if (!known_test(run_tests[i])) bench_fail($sformatf("unknown test %s", run_tests[i]));
    begin_test();
    bench_ready = 1;
  end

  // One process per test, so that each test is a routine of its own in the
  // simulator's model
  initial begin wait (bench_ready); forever begin await_turn("workload"); test_workload(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("burst"); test_burst(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("resets"); test_resets(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("reset_cdc"); test_reset_cdc(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("floor_access"); test_floor_access(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("backpressure"); test_backpressure(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("lane_toggle"); test_lane_toggle(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("init_access"); test_init_access(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("window"); test_window(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("gaps"); test_gaps(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("long_integration"); test_long_integration(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("saturation"); test_saturation(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("kurtosis_noise"); test_kurtosis_noise(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("floor_restart"); test_floor_restart(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("ofdm_startup"); test_ofdm_startup(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("flush_rate"); test_flush_rate(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("reset_traffic"); test_reset_traffic(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("reset_min_together"); test_reset_min(1); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("reset_min_alone"); test_reset_min(0); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("parked"); test_parked(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("kurtosis_rows"); test_kurtosis_rows(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("flight_writes"); test_flight_writes(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("gate_timing"); test_gate_timing(); end_test(); end end
  initial begin wait (bench_ready); forever begin await_turn("reset_bypass"); test_reset_bypass(); end_test(); end end

  // The three kinds of transfer_resets share one process
  initial begin
    wait (bench_ready);
    forever begin
      while (!(current_test inside {"transfer_resets", "transfer_limit", "transfer_floor", "transfer_window"})) @(test_go);
      test_transfer_resets();
      end_test();
    end
  end

  // Watchdog of the running test, checked every 1000 core cycles
  initial forever begin
    #(1000.0 * period_ns);
    if (core_cycle - test_start_cycle > watchdog_cycles)
      bench_fail($sformatf("watchdog after %0d core cycles of test %s", watchdog_cycles, current_test));
  end

endmodule
