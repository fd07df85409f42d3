// ----------------------------------------------------------------------------
// skt_ram_256x128.sv : registered wrapper of a single-port RAM
// ----------------------------------------------------------------------------
module skt_ram_256x128 (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                en,
  input  logic                we,
  input  logic [7:0]          addr,
  input  logic [127:0]         wdata,
  output logic [127:0]         rdata
);

  logic                en_q;
  logic                we_q;
  logic [7:0]          addr_q;
  logic [127:0]         wdata_q;
  logic                rd_done_q;
  logic [127:0]         macro_rdata;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      en_q <= en;
      we_q <= en & we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (en_q),
    .we_in  (we_q),
    .addr_in(addr_q),
    .wd_in  (wdata_q),
    .rd_out (macro_rdata)
  );

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_done_q <= 1'b0;
    end else begin
      rd_done_q <= en_q & ~we_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_done_q) begin
      rdata <= macro_rdata;
    end
  end

endmodule
