// ----------------------------------------------------------------------------
// skt_decision_delay.sv : register delay line for pipeline alignment
// ----------------------------------------------------------------------------
module skt_decision_delay #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  logic [WIDTH-1:0] chain [STAGES];

  always_ff @(posedge clk) begin
    chain[0] <= din;
    for (int s = 1; s < STAGES; s++) begin
      chain[s] <= chain[s-1];
    end
  end

  assign dout = chain[STAGES-1];

endmodule
