// ----------------------------------------------------------------------------
// skt_decision_kurtosis.sv : scaled kurtosis window test
// ----------------------------------------------------------------------------
module skt_decision_kurtosis (
  input  logic        clk,
  input  logic [34:0] s1,
  input  logic [58:0] s2,
  input  logic [10:0] count,
  input  logic [15:0] kurt_lo,
  input  logic [15:0] kurt_hi,
  output logic        kurtosis_ok
);

  // Sum scale k
  logic [3:0]  scale_next;
  logic [3:0]  scale_1;
  logic [34:0] s1_1;
  logic [58:0] s2_1;

  always_comb begin
    scale_next = '0;
    for (int b = 24; b < 35; b++) begin
      if (s1[b]) begin
        scale_next = 4'(b - 23);
      end
    end
  end

  always_ff @(posedge clk) begin
    scale_1 <= scale_next;
    s1_1    <= s1;
    s2_1    <= s2;
  end

  // S1n and S2n
  // S2 never exceeds S1^2, so S2n fits 48 bits.
  logic [23:0] s1n_2;
  logic [47:0] s2n_2;
  logic [10:0] count_2;

  always_ff @(posedge clk) begin
    s1n_2 <= 24'(s1_1 >> scale_1);
    s2n_2 <= 48'(s2_1 >> {scale_1, 1'b0});
  end

  skt_decision_delay #(.WIDTH(11), .STAGES(2)) u_count_2 (
    .clk  (clk),
    .din  (count),
    .dout (count_2)
  );

  // A = S1n^2 and M*S2n
  logic [47:0] square_4;
  logic [58:0] count_s2_4;

  skt_decision_multiply #(.A_W(24), .B_W(24)) u_square (
    .clk     (clk),
    .a       (s1n_2),
    .b       (s1n_2),
    .product (square_4)
  );

  skt_decision_multiply #(.A_W(11), .B_W(48)) u_count_s2 (
    .clk     (clk),
    .a       (count_2),
    .b       (s2n_2),
    .product (count_s2_4)
  );

  // D and scale j
  logic [58:0] spread_5;
  logic [47:0] square_5;
  logic [4:0]  norm_5;
  logic [4:0]  norm_next;
  logic [10:0] count_5;

  always_comb begin
    norm_next = '0;
    for (int b = 30; b < 48; b++) begin
      if (square_4[b]) begin
        norm_next = 5'(b - 29);
      end
    end
  end

  always_ff @(posedge clk) begin
    spread_5 <= (count_s2_4 > 59'(square_4)) ? count_s2_4 - 59'(square_4) : '0;
    square_5 <= square_4;
    norm_5   <= norm_next;
  end

  skt_decision_delay #(.WIDTH(11), .STAGES(3)) u_count_5 (
    .clk  (clk),
    .din  (count_2),
    .dout (count_5)
  );

  // An, Dn, M+1 and M-1
  // For M = 0 the sums are zero, so the wrapped M-1 still gives a zero right side.
  logic [58:0] spread_shifted;
  logic [29:0] square_6;
  logic [31:0] spread_6;
  logic [11:0] count_plus_6;
  logic [10:0] count_minus_6;

  assign spread_shifted = spread_5 >> norm_5;

  always_ff @(posedge clk) begin
    square_6      <= 30'(square_5 >> norm_5);
    spread_6      <= (|spread_shifted[58:32]) ? '1 : spread_shifted[31:0];
    count_plus_6  <= {1'b0, count_5} + 12'd1;
    count_minus_6 <= count_5 - 11'd1;
  end

  // (M+1)*Dn and (M-1)*An
  logic [43:0] left_8;
  logic [40:0] right_8;

  skt_decision_multiply #(.A_W(12), .B_W(32)) u_left (
    .clk     (clk),
    .a       (count_plus_6),
    .b       (spread_6),
    .product (left_8)
  );

  skt_decision_multiply #(.A_W(11), .B_W(30)) u_right (
    .clk     (clk),
    .a       (count_minus_6),
    .b       (square_6),
    .product (right_8)
  );

  // Thresholds times the right side
  logic [56:0] right_lo_10;
  logic [56:0] right_hi_10;
  logic [43:0] left_10;

  skt_decision_multiply #(.A_W(16), .B_W(41)) u_right_lo (
    .clk     (clk),
    .a       (kurt_lo),
    .b       (right_8),
    .product (right_lo_10)
  );

  skt_decision_multiply #(.A_W(16), .B_W(41)) u_right_hi (
    .clk     (clk),
    .a       (kurt_hi),
    .b       (right_8),
    .product (right_hi_10)
  );

  skt_decision_delay #(.WIDTH(44), .STAGES(2)) u_left_10 (
    .clk  (clk),
    .din  (left_8),
    .dout (left_10)
  );

  // Window compare
  logic [57:0] left_scaled;
  logic        above_lo_11;
  logic        below_hi_11;

  assign left_scaled = {left_10, 14'd0};

  always_ff @(posedge clk) begin
    above_lo_11 <= left_scaled >= 58'(right_lo_10);
    below_hi_11 <= left_scaled <= 58'(right_hi_10);
    kurtosis_ok <= above_lo_11 & below_hi_11;
  end

endmodule
