// ----------------------------------------------------------------------------
// skt_fft_commutator.sv : delay and switch ahead of a butterfly
// ----------------------------------------------------------------------------
module skt_fft_commutator #(
  parameter int WIDTH = 38,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] upper_in,
  input  logic [WIDTH-1:0] lower_in,
  input  logic             swap,
  output logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] second
);

  logic [WIDTH-1:0] lower_delayed;
  logic [WIDTH-1:0] to_delay;
  logic [WIDTH-1:0] upper_delayed;

  // Switch
  assign to_delay = swap ? lower_delayed : upper_in;

  always_ff @(posedge clk) begin
    second <= swap ? upper_in : lower_delayed;
  end

  // Delay lines
  if (DEPTH == 64) begin : g_ram
    logic [5:0]  write_address;
    logic [5:0]  read_address;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] delay_in_word;
    logic [63:0] delay_out_word;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_address <= '0;
      end else begin
        write_address <= write_address + 6'd1;
      end
    end

    // The wrappers return a word three cycles after its read address, so the
    // read runs three words ahead of the write to give a delay of exactly 64.
    assign read_address = write_address + 6'd3;

    skt_regfile_64x64 u_delay_in (
      .clk     (clk),
      .rst_n   (rst_n),
      .rd_en   (1'b1),
      .rd_addr (read_address),
      .rd_data (delay_in_word),
      .wr_en   (1'b1),
      .wr_addr (write_address),
      .wr_data (64'(lower_in))
    );

    skt_regfile_64x64 u_delay_out (
      .clk     (clk),
      .rst_n   (rst_n),
      .rd_en   (1'b1),
      .rd_addr (read_address),
      .rd_data (delay_out_word),
      .wr_en   (1'b1),
      .wr_addr (write_address),
      .wr_data (64'(to_delay))
    );

    assign lower_delayed = delay_in_word[WIDTH-1:0];
    assign upper_delayed = delay_out_word[WIDTH-1:0];
  end else begin : g_flop
    skt_fft_delay #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) u_delay_in (
      .clk      (clk),
      .data_in  (lower_in),
      .data_out (lower_delayed)
    );

    skt_fft_delay #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) u_delay_out (
      .clk      (clk),
      .data_in  (to_delay),
      .data_out (upper_delayed)
    );
  end

  always_ff @(posedge clk) begin
    first <= upper_delayed;
  end

endmodule
