// ----------------------------------------------------------------------------
// stream_slice_tb.sv : stream slice order, throughput and reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module stream_slice_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  always #0.34 clk = ~clk;

  logic [63:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_last = 1'b0;
  logic        in_ready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;

  skt_stream_slice u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_last       (in_last),
    .in_ready      (in_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  // Traffic settings, in percent of cycles
  int          valid_pct = 0;
  int          ready_pct = 0;

  // Scoreboard
  logic [64:0] expected [$];
  longint      sequence_number = 0;
  longint      cycle = 0;
  longint      beats = 0;
  longint      bubbles = 0;
  int          errors = 0;
  int          settle = 0;
  bit          was_reset = 1'b0;
  bit          held = 1'b0;
  logic [64:0] held_beat;

  function automatic logic [64:0] make_beat(longint number);
    logic [63:0] data;
    data = 64'(number) * 64'h9E37_79B9_7F4A_7C15;
    return {number[0], data};
  endfunction

  task automatic error(string text);
    errors++;
    if (errors <= 10) $display("[cycle %0d] ERROR %s", cycle, text);
  endtask

  always @(posedge clk) begin
    logic [64:0] want;
    cycle++;

    // Checks on the values before the edge
    if (was_reset) begin
      if (m_axis_tvalid !== 1'b0) error("tvalid high after a reset edge");
      if (in_ready !== 1'b1) error("in_ready low after a reset edge");
    end

    if (rst_n) begin
      if (held && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== held_beat)) begin
        error("tvalid dropped or payload changed before tready");
      end
      if (in_valid && in_ready) begin
        expected.push_back({in_last, in_data});
      end
      if (m_axis_tvalid && m_axis_tready) begin
        beats++;
        if (expected.size() == 0) begin
          error($sformatf("beat %h with none outstanding", m_axis_tdata));
        end else begin
          want = expected.pop_front();
          if ({m_axis_tlast, m_axis_tdata} !== want) begin
            error($sformatf("beat %h last %b, expected %h last %b",
                            m_axis_tdata, m_axis_tlast, want[63:0], want[64]));
          end
        end
      end

      // A source that always has a beat must see one on the port in every
      // cycle once the first has passed the slice.
      if (valid_pct == 100 && settle == 0 && m_axis_tvalid !== 1'b1) begin
        bubbles++;
        error("bubble on the port with the source never empty");
      end
      if (settle > 0) settle--;
    end else begin
      expected.delete();
      settle = 2;
    end
    was_reset = !rst_n;
    held = rst_n && m_axis_tvalid && !m_axis_tready;
    held_beat = {m_axis_tlast, m_axis_tdata};

    // Next source beat and sink ready
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (!in_valid || in_ready) begin
      if ($urandom_range(99) < valid_pct) begin
        {in_last, in_data} <= make_beat(sequence_number);
        sequence_number++;
        in_valid <= 1'b1;
      end else begin
        in_valid <= 1'b0;
      end
    end
    m_axis_tready <= $urandom_range(99) < ready_pct;
  end

  task automatic phase(int valid_percent, int ready_percent, int cycles);
    valid_pct = valid_percent;
    ready_pct = ready_percent;
    settle = 3;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    int wait_cycles;
    valid_pct = 0;
    ready_pct = 100;
    wait_cycles = 0;
    while ((expected.size() != 0 || in_valid || m_axis_tvalid) && wait_cycles < 100) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (expected.size() != 0) error($sformatf("%0d beats never left the slice", expected.size()));
  endtask

  longint start_beats;
  longint start_cycle;

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Full rate
    valid_pct = 100;
    ready_pct = 100;
    settle = 3;
    repeat (3) @(posedge clk);
    start_beats = beats;
    start_cycle = cycle;
    repeat (2000) @(posedge clk);
    if (beats - start_beats != cycle - start_cycle) begin
      error($sformatf("%0d beats in %0d cycles with tready high", beats - start_beats, cycle - start_cycle));
    end

    // Random source and sink
    phase(100, 30, 5000);
    phase(100, 75, 5000);
    phase(50, 50, 10000);
    phase(80, 90, 5000);
    phase(20, 60, 5000);
    drain();

    // Core reset in the middle of traffic
    for (int round = 0; round < 200; round++) begin
      valid_pct = $urandom_range(1, 2) * 50;
      ready_pct = $urandom_range(10, 100);
      settle = 3;
      repeat ($urandom_range(1, 40)) @(posedge clk);
      rst_n <= 1'b0;
      repeat ($urandom_range(1, 4)) @(posedge clk);
      rst_n <= 1'b1;
    end
    drain();

    $display("%0d beats, %0d cycles, %0d bubbles", beats, cycle, bubbles);
    if (errors != 0) begin
      $display("STREAM SLICE FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("STREAM SLICE PASS");
    $finish;
  end

endmodule
