// ----------------------------------------------------------------------------
// skt_window.sv : window coefficients and sample weighting
// ----------------------------------------------------------------------------
module skt_window (
  input  logic        clk,
  input  logic        rst_n,

  // Sample pairs
  input  logic        ov_valid,
  input  logic [1:0]  ov_kind,
  input  logic        ov_keep,
  input  logic        ov_sweep,
  input  logic [6:0]  ov_k,
  input  logic [31:0] ov_old,
  input  logic [31:0] ov_new,

  // Coefficient write
  input  logic        win_wr,
  input  logic [7:0]  win_wr_addr,
  input  logic [15:0] win_wr_data,
  output logic        win_busy,
  output logic        win_wr_done,

  // Windowed pairs
  output logic        win_valid,
  output logic [1:0]  win_kind,
  output logic        win_keep,
  output logic        win_sweep,
  output logic [6:0]  win_k,
  output logic [31:0] win_a,
  output logic [31:0] win_b,
  output logic        busy
);

  localparam logic [1:0]  KIND_INIT  = 2'd0;
  localparam logic [63:0] INIT_WORD  = {16'h0000, 16'hFFFF, 16'h0000, 16'hFFFF};
  localparam int          READ_DELAY = 3;

  // ==========================================================================
  // Coefficient memory
  // ==========================================================================
  logic        init_write;
  logic [3:0]  update;
  logic [7:0]  update_addr;
  logic [15:0] update_data;
  logic [63:0] update_word;
  logic        ram_en;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] coef_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign init_write = ov_valid & (ov_kind == KIND_INIT);

  // An update reads its word at win_wr, writes it three cycles later and
  // reports done one cycle after the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= '0;
    end else begin
      update <= {update[2:0], win_wr};
    end
  end

  always_ff @(posedge clk) begin
    if (win_wr) begin
      update_addr <= win_wr_addr;
      update_data <= win_wr_data;
    end
  end

  assign update_word = update_addr[7] ? {16'h0000, update_data, 16'h0000, coef_word[15:0]}
                                      : {16'h0000, coef_word[47:32], 16'h0000, update_data};

  assign ram_en    = ov_valid | win_wr | update[2];
  assign ram_we    = init_write | update[2];
  assign ram_addr  = ov_valid ? ov_k : (update[2] ? update_addr[6:0] : win_wr_addr[6:0]);
  assign ram_wdata = update[2] ? update_word : INIT_WORD;

  skt_ram_128x64 u_coef (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (coef_word)
  );

  assign win_busy    = |update;
  assign win_wr_done = update[3];

  // ==========================================================================
  // Samples wait for the coefficients
  // ==========================================================================
  logic        valid_delay  [READ_DELAY];
  logic [10:0] tag_delay    [READ_DELAY];
  logic [63:0] sample_delay [READ_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < READ_DELAY; i++) begin
        valid_delay[i] <= 1'b0;
      end
    end else begin
      valid_delay[0] <= ov_valid;
      for (int i = 1; i < READ_DELAY; i++) begin
        valid_delay[i] <= valid_delay[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_delay[0]    <= {ov_kind, ov_keep, ov_sweep, ov_k};
    sample_delay[0] <= {ov_new, ov_old};
    for (int i = 1; i < READ_DELAY; i++) begin
      tag_delay[i]    <= tag_delay[i-1];
      sample_delay[i] <= sample_delay[i-1];
    end
  end

  // ==========================================================================
  // Weighting, split into coefficient chunks
  // ==========================================================================
  logic        product_valid;
  logic [10:0] product_tag;
  logic signed [15:0] sample       [4];
  logic        [15:0] coef         [4];
  logic signed [21:0] high_product [4];
  logic signed [22:0] mid_product  [4];
  logic signed [21:0] low_product  [4];
  logic signed [31:0] weighted     [4];

  // Components in the order I and Q of x[k], then of x[k+128]
  for (genvar i = 0; i < 4; i++) begin : g_component
    assign sample[i] = sample_delay[READ_DELAY-1][16*i+15:16*i];
    assign coef[i]   = (i < 2) ? coef_word[15:0] : coef_word[47:32];

    always_ff @(posedge clk) begin
      high_product[i] <= sample[i] * $signed({1'b0, coef[i][15:11]});
      mid_product[i]  <= sample[i] * $signed({1'b0, coef[i][10:5]});
      low_product[i]  <= sample[i] * $signed({1'b0, coef[i][4:0]});
    end

    assign weighted[i] = (32'(high_product[i]) <<< 11) + (32'(mid_product[i]) <<< 5)
                       + 32'(low_product[i]) + 32'sd32768;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      win_valid     <= 1'b0;
    end else begin
      product_valid <= valid_delay[READ_DELAY-1];
      win_valid     <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_tag <= tag_delay[READ_DELAY-1];
    {win_kind, win_keep, win_sweep, win_k} <= product_tag;
    win_a <= {weighted[1][31:16], weighted[0][31:16]};
    win_b <= {weighted[3][31:16], weighted[2][31:16]};
  end

  always_comb begin
    busy = product_valid | win_valid | win_busy;
    for (int i = 0; i < READ_DELAY; i++) begin
      busy = busy | valid_delay[i];
    end
  end

endmodule
