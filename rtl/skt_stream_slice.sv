// ----------------------------------------------------------------------------
// skt_stream_slice.sv : AXI4-Stream output register slice
// ----------------------------------------------------------------------------
module skt_stream_slice (
  input  logic        clk,
  input  logic        rst_n,

  // From the record queue
  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic        in_last,
  output logic        in_ready,

  // AXI4-Stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast
);

  // The spare entry holds the beat that the queue sent in the cycle in which
  // tready fell. in_ready is the flop that marks it empty, so the queue sees
  // a registered ready and m_axis_tready ends in this module.
  logic [63:0] spare_data;
  logic        spare_last;
  logic        drain;

  assign drain = m_axis_tready | ~m_axis_tvalid;

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      in_ready      <= 1'b1;
    end else begin
      in_ready <= drain | (in_ready & ~in_valid);
      if (drain) begin
        m_axis_tvalid <= ~in_ready | in_valid;
        m_axis_tlast  <= in_ready ? in_last : spare_last;
      end
    end
  end

  // Payload
  always_ff @(posedge clk) begin
    if (drain) begin
      m_axis_tdata <= in_ready ? in_data : spare_data;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      spare_data <= in_data;
      spare_last <= in_last;
    end
  end

endmodule
