// ----------------------------------------------------------------------------
// skt_tb_protocol.sv : port protocol assertions for skt_top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module skt_tb_protocol (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        axi_rst_n,
  input logic        axi_clk_out,
  input logic        awvalid,
  input logic        awready,
  input logic        wvalid,
  input logic        wready,
  input logic [1:0]  bresp,
  input logic        bvalid,
  input logic        bready,
  input logic        arvalid,
  input logic        arready,
  input logic [31:0] rdata,
  input logic [1:0]  rresp,
  input logic        rvalid,
  input logic        rready,
  input logic        irq,
  input logic [63:0] tdata,
  input logic        tvalid,
  input logic        tready,
  input logic        tlast,
  input var real     period_ns,
  input logic        test_mode
);

  import skt_tb_pkg::*;

  // Reset state known after both resets have been seen high for a while
  logic [3:0] axi_settle = '0;
  logic [3:0] core_settle = '0;
  wire axi_live  = axi_settle == 4'hF;
  wire core_live = core_settle == 4'hF;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_settle <= '0;
    else if (!core_live) core_settle <= core_settle + 1'b1;
  end

  // From a random start the register file's outputs mean something once
  // its reset has reached them
  logic [1:0] axi_reset_edges = '0;

  always @(posedge axi_clk_out or negedge axi_rst_n or negedge core_rst_n) begin
    if (!axi_rst_n || !core_rst_n) begin
      axi_settle <= '0;
      if (!axi_rst_n && axi_clk_out && axi_reset_edges != 2'd3) axi_reset_edges <= axi_reset_edges + 1'b1;
    end else if (!axi_live) axi_settle <= axi_settle + 1'b1;
  end

  // AXI4-Lite responses
  a_bvalid_hold: assert property (@(posedge axi_clk_out) disable iff (!axi_live)
                                  bvalid && !bready |=> bvalid && $stable(bresp))
    else bench_fail("AXI4-Lite bvalid dropped or bresp changed before bready");
  a_rvalid_hold: assert property (@(posedge axi_clk_out) disable iff (!axi_live)
                                  rvalid && !rready |=> rvalid && $stable(rdata) && $stable(rresp))
    else bench_fail("AXI4-Lite rvalid dropped or read payload changed before rready");
  a_axil_known: assert property (@(posedge axi_clk_out) disable iff (!axi_live)
                                 !$isunknown({awready, wready, bvalid, arready, rvalid, irq}))
    else bench_fail("AXI4-Lite control output unknown");
  a_bresp_known: assert property (@(posedge axi_clk_out) disable iff (!axi_live)
                                  bvalid |-> !$isunknown(bresp))
    else bench_fail("bresp unknown");
  a_rdata_known: assert property (@(posedge axi_clk_out) disable iff (!axi_live)
                                  rvalid |-> !$isunknown({rdata, rresp}))
    else bench_fail("rdata or rresp unknown");
  a_rdata_slverr: assert property (@(posedge axi_clk_out) disable iff (!axi_live)
                                   rvalid && rresp == 2'b10 |-> rdata == 32'h0)
    else bench_fail("read answered SLVERR with nonzero data");
  a_bresp_code: assert property (@(posedge axi_clk_out) disable iff (!axi_live)
                                 bvalid |-> bresp inside {2'b00, 2'b10})
    else bench_fail("AXI4-Lite write response neither OKAY nor SLVERR");
  a_rresp_code: assert property (@(posedge axi_clk_out) disable iff (!axi_live)
                                 rvalid |-> rresp inside {2'b00, 2'b10})
    else bench_fail("AXI4-Lite read response neither OKAY nor SLVERR");

  // No responses and nothing taken while the register file is in reset
  a_axil_reset: assert property (@(posedge core_clk) disable iff (!core_rst_n || axi_reset_edges != 2'd3)
                                 (!axi_rst_n) |-> bvalid !== 1'b1 && rvalid !== 1'b1)
    else bench_fail("AXI4-Lite response during axi_rst_n");

  // AXI4-Stream
  a_tvalid_hold: assert property (@(posedge core_clk) disable iff (!core_live)
                                  tvalid && !tready |=> tvalid && $stable(tdata) && $stable(tlast))
    else bench_fail("AXI4-Stream tvalid dropped or payload changed before tready");
  a_tvalid_known: assert property (@(posedge core_clk) disable iff (!core_live)
                                   !$isunknown(tvalid))
    else bench_fail("AXI4-Stream tvalid unknown");
  a_tdata_known: assert property (@(posedge core_clk) disable iff (!core_live)
                                  tvalid |-> !$isunknown({tdata, tlast}))
    else bench_fail("AXI4-Stream payload unknown");
  // a synchronized reset acts at the first edge after the assertion, which
  // from a random start is the first edge of all
  a_stream_reset: assert property (@(posedge core_clk) disable iff ($realtime < 3.0 * period_ns)
                                   (!core_rst_n && $past(!core_rst_n)) |-> tvalid !== 1'b1)
    else bench_fail("tvalid high during core_rst_n");

  // axi_clk_out rises with core_clk and stays high for half a core period,
  // except in test mode, where it is scan_clk
  realtime axi_rise;
  bit      axi_risen;
  always @(posedge axi_clk_out) begin
    axi_risen = (axi_clk_out === 1'b1) && !test_mode;
    axi_rise = $realtime;
    if (axi_risen && core_clk !== 1'b1) bench_fail("axi_clk_out rises while core_clk is low");
  end
  always @(negedge axi_clk_out) begin
    if (axi_risen && axi_clk_out === 1'b0) begin
      if (core_clk !== 1'b0) bench_fail("axi_clk_out falls while core_clk is high");
      if ($realtime - axi_rise > period_ns / 2.0 + 0.002 || $realtime - axi_rise < period_ns / 2.0 - 0.002)
        bench_fail($sformatf("axi_clk_out pulse of %.3f ns", $realtime - axi_rise));
    end
    axi_risen = 0;
  end

endmodule
