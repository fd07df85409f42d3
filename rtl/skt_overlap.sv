// ----------------------------------------------------------------------------
// skt_overlap.sv : overlap buffer of the previous pass's samples
// ----------------------------------------------------------------------------
module skt_overlap (
  input  logic        clk,
  input  logic        rst_n,

  // Pass stream
  input  logic        pass_valid,
  input  logic [1:0]  pass_kind,
  input  logic [6:0]  pass_k,
  input  logic        pass_keep,
  input  logic        pass_sweep,
  input  logic [31:0] smp_new,

  // Sample pairs
  output logic        ov_valid,
  output logic [1:0]  ov_kind,
  output logic        ov_keep,
  output logic        ov_sweep,
  output logic [6:0]  ov_k,
  output logic [31:0] ov_old,
  output logic [31:0] ov_new,
  output logic        busy
);

  localparam logic [1:0] KIND_PRIME = 2'd1;
  localparam logic [1:0] KIND_FRAME = 2'd2;
  localparam int         READ_DELAY = 3;

  logic        sample_pass;
  logic [31:0] new_even;
  logic [63:0] old_pair;
  logic        valid_delay [READ_DELAY];
  logic [10:0] tag_delay   [READ_DELAY];
  logic [31:0] new_delay   [READ_DELAY];

  // Buffer access
  assign sample_pass = pass_valid & ((pass_kind == KIND_PRIME) | (pass_kind == KIND_FRAME));

  always_ff @(posedge clk) begin
    new_even <= smp_new;
  end

  // Each word is read at the even cycle and written at the odd cycle, so
  // its old pair is read before the new pair replaces it.
  skt_regfile_64x64 u_buffer (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (sample_pass & ~pass_k[0]),
    .rd_addr (pass_k[6:1]),
    .rd_data (old_pair),
    .wr_en   (sample_pass & pass_k[0]),
    .wr_addr (pass_k[6:1]),
    .wr_data ({smp_new, new_even})
  );

  // Tags and new samples follow the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < READ_DELAY; i++) begin
        valid_delay[i] <= 1'b0;
      end
    end else begin
      valid_delay[0] <= pass_valid;
      for (int i = 1; i < READ_DELAY; i++) begin
        valid_delay[i] <= valid_delay[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_delay[0] <= {pass_kind, pass_keep, pass_sweep, pass_k};
    new_delay[0] <= smp_new;
    for (int i = 1; i < READ_DELAY; i++) begin
      tag_delay[i] <= tag_delay[i-1];
      new_delay[i] <= new_delay[i-1];
    end
  end

  // Output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ov_valid <= 1'b0;
    end else begin
      ov_valid <= valid_delay[READ_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    {ov_kind, ov_keep, ov_sweep, ov_k} <= tag_delay[READ_DELAY-1];
    ov_new <= new_delay[READ_DELAY-1];
    ov_old <= tag_delay[READ_DELAY-1][0] ? old_pair[63:32] : old_pair[31:0];
  end

  always_comb begin
    busy = ov_valid;
    for (int i = 0; i < READ_DELAY; i++) begin
      busy = busy | valid_delay[i];
    end
  end

endmodule
