// ----------------------------------------------------------------------------
// skt_tb_axil_master.sv : AXI4-Lite master tasks for the testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module skt_tb_axil_master (
  input  logic        core_clk,
  input  logic        aclk,
  input  logic        axi_rst_n,
  input  var real     period_ns,
  input  int          ready_delay_max,
  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import skt_tb_pkg::*;

  bit write_busy = 0;
  bit read_busy = 0;
  int delay_state = 1;

  // A transfer cut by axi_rst_n is given up, as the register file answers
  // nothing for it; the task then returns resp 2'b11, which the design
  // never gives, and answered -2.
  localparam realtime ABORTED = -2.0;

  // Raised half a core cycle before the edge that takes a write address
  event aw_taken;

  // Responses with no transfer of the master open, once the register file
  // has seen its reset
  bit defined = 0;

  always @(posedge aclk) begin
    if (!axi_rst_n) defined <= 1;
    else if (defined) begin
      if (bvalid === 1'b1 && !write_busy) bench_fail("AXI4-Lite write response with no write open");
      if (rvalid === 1'b1 && !read_busy) bench_fail("AXI4-Lite read response with no read open");
    end
  end

  initial begin
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
  end

  function automatic int ready_delay();
    if (ready_delay_max <= 0) return 0;
    delay_state = delay_state * 1103515245 + 12345;
    return ((delay_state >>> 16) & 32'h7FFF) % (ready_delay_max + 1);
  endfunction

  // Inputs change at the falling edge of the AXI clock and outputs are
  // sampled at the falling core_clk edge just before the next rising AXI edge,
  // so no sampling depends on event order at the shared edge.

  // Write: address and data presented together
  task automatic write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp, output realtime accepted, output realtime answered);
    realtime edge_time;
    bit aw_take;
    bit w_take;
    bit b_take;
    int wait_ready;
    while (write_busy || !axi_rst_n) @(negedge core_clk);
    write_busy = 1;
    @(negedge aclk);
    awaddr  = addr;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = strb;
    wvalid  = 1'b1;
    wait_ready = ready_delay();
    bready  = (wait_ready == 0);
    accepted = -1.0;
    answered = -1.0;
    forever begin
      @(negedge core_clk);
      if (!axi_rst_n) begin
        awvalid = 1'b0;
        wvalid  = 1'b0;
        bready  = 1'b0;
        resp = 2'b11;
        answered = ABORTED;
        break;
      end
      edge_time = $realtime + period_ns / 2.0;
      if (bvalid && answered < 0.0) begin
        answered = edge_time - 2.0 * period_ns;
        if (awvalid || wvalid) bench_fail($sformatf("AXI4-Lite write response to 0x%04h before address and data were taken", addr));
      end
      aw_take = awvalid && awready;
      w_take  = wvalid && wready;
      if (aw_take) begin
        accepted = edge_time;
        -> aw_taken;
      end
      b_take  = bvalid && bready;
      if (b_take) resp = bresp;
      @(negedge aclk);
      if (aw_take) awvalid = 1'b0;
      if (w_take)  wvalid = 1'b0;
      if (b_take) begin
        bready = 1'b0;
        break;
      end
      if (!bready) begin
        if (wait_ready > 0) wait_ready--;
        bready = (wait_ready == 0);
      end
    end
    write_busy = 0;
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      output realtime accepted, output realtime answered);
    realtime edge_time;
    bit ar_take;
    bit r_take;
    int wait_ready;
    while (read_busy || !axi_rst_n) @(negedge core_clk);
    read_busy = 1;
    @(negedge aclk);
    araddr  = addr;
    arvalid = 1'b1;
    wait_ready = ready_delay();
    rready  = (wait_ready == 0);
    accepted = -1.0;
    answered = -1.0;
    forever begin
      @(negedge core_clk);
      if (!axi_rst_n) begin
        arvalid = 1'b0;
        rready  = 1'b0;
        data = '0;
        resp = 2'b11;
        answered = ABORTED;
        break;
      end
      edge_time = $realtime + period_ns / 2.0;
      if (rvalid && answered < 0.0) begin
        answered = edge_time - 2.0 * period_ns;
        if (arvalid) bench_fail($sformatf("AXI4-Lite read data for 0x%04h before the address was taken", addr));
      end
      ar_take = arvalid && arready;
      r_take  = rvalid && rready;
      if (ar_take) accepted = edge_time;
      if (r_take) begin
        data = rdata;
        resp = rresp;
      end
      @(negedge aclk);
      if (ar_take) arvalid = 1'b0;
      if (r_take) begin
        rready = 1'b0;
        break;
      end
      if (!rready) begin
        if (wait_ready > 0) wait_ready--;
        rready = (wait_ready == 0);
      end
    end
    read_busy = 0;
  endtask

endmodule
