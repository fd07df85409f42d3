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
  // k is held twice, one copy for each shifter, to halve its load.
  logic [3:0]  scale_next;
  logic [3:0]  scale_s1_1;
  logic [3:0]  scale_s2_1;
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
    scale_s1_1 <= scale_next;
    scale_s2_1 <= scale_next;
    s1_1       <= s1;
    s2_1       <= s2;
  end

  // S1n and S2n
  // S2 never exceeds S1^2, so S2n fits 48 bits.
  logic [23:0] s1n_2;
  logic [47:0] s2n_2;
  logic [10:0] count_2;

  always_ff @(posedge clk) begin
    s1n_2 <= 24'(s1_1 >> scale_s1_1);
    s2n_2 <= 48'(s2_1 >> {scale_s2_1, 1'b0});
  end

  skt_decision_delay #(.WIDTH(11), .STAGES(2)) u_count_2 (
    .clk  (clk),
    .din  (count),
    .dout (count_2)
  );

  // A = S1n^2 and M*S2n
  logic [47:0] square_5;
  logic [58:0] count_s2_5;

  skt_decision_multiply #(.A_W(24), .B_W(24), .A_CHUNKS(4), .B_CHUNKS(4), .STAGES(3)) u_square (
    .clk     (clk),
    .a       (s1n_2),
    .b       (s1n_2),
    .product (square_5)
  );

  skt_decision_multiply #(.A_W(11), .B_W(48), .A_CHUNKS(3), .B_CHUNKS(8), .STAGES(3)) u_count_s2 (
    .clk     (clk),
    .a       (count_2),
    .b       (s2n_2),
    .product (count_s2_5)
  );

  // D and scale j
  // j is held twice, one copy for each shifter, to halve its load.
  logic [58:0] spread_6;
  logic [47:0] square_6;
  logic [4:0]  norm_spread_6;
  logic [4:0]  norm_square_6;
  logic [4:0]  norm_next;

  always_comb begin
    norm_next = '0;
    for (int b = 30; b < 48; b++) begin
      if (square_5[b]) begin
        norm_next = 5'(b - 29);
      end
    end
  end

  always_ff @(posedge clk) begin
    spread_6      <= (count_s2_5 > 59'(square_5)) ? count_s2_5 - 59'(square_5) : '0;
    square_6      <= square_5;
    norm_spread_6 <= norm_next;
    norm_square_6 <= norm_next;
  end

  // An and Dn
  // An is held twice, one copy for each side of the window, to halve the
  // load of its recoded digits.
  logic [58:0] spread_shifted;
  logic [29:0] square_lo_7;
  logic [29:0] square_hi_7;
  logic [31:0] spread_7;

  assign spread_shifted = spread_6 >> norm_spread_6;

  always_ff @(posedge clk) begin
    square_lo_7 <= 30'(square_6 >> norm_square_6);
    square_hi_7 <= 30'(square_6 >> norm_square_6);
    spread_7    <= (|spread_shifted[58:32]) ? '1 : spread_shifted[31:0];
  end

  // M+1, M-1 and the thresholds times M-1
  // The thresholds are taken into (M-1) first, so that each side of the
  // window takes one product of An. For M = 0 the sums are zero, so the
  // wrapped M-1 still gives a zero right side.
  logic [10:0] count_3;
  logic [11:0] count_plus_4;
  logic [10:0] count_minus_4;
  logic [11:0] count_plus_7;
  logic [26:0] count_lo_7;
  logic [26:0] count_hi_7;

  always_ff @(posedge clk) begin
    count_3       <= count_2;
    count_plus_4  <= {1'b0, count_3} + 12'd1;
    count_minus_4 <= count_3 - 11'd1;
  end

  skt_decision_delay #(.WIDTH(12), .STAGES(3)) u_count_plus_7 (
    .clk  (clk),
    .din  (count_plus_4),
    .dout (count_plus_7)
  );

  skt_decision_multiply #(.A_W(16), .B_W(11), .A_CHUNKS(4), .B_CHUNKS(2), .STAGES(3)) u_count_lo (
    .clk     (clk),
    .a       (kurt_lo),
    .b       (count_minus_4),
    .product (count_lo_7)
  );

  skt_decision_multiply #(.A_W(16), .B_W(11), .A_CHUNKS(4), .B_CHUNKS(2), .STAGES(3)) u_count_hi (
    .clk     (clk),
    .a       (kurt_hi),
    .b       (count_minus_4),
    .product (count_hi_7)
  );

  // Left and right sides
  logic [43:0] left_10;
  logic [56:0] right_lo_10;
  logic [56:0] right_hi_10;

  skt_decision_multiply #(.A_W(12), .B_W(32), .A_CHUNKS(3), .B_CHUNKS(4), .STAGES(3)) u_left (
    .clk     (clk),
    .a       (count_plus_7),
    .b       (spread_7),
    .product (left_10)
  );

  skt_decision_multiply #(.A_W(27), .B_W(30), .A_CHUNKS(4), .B_CHUNKS(8), .STAGES(3)) u_right_lo (
    .clk     (clk),
    .a       (count_lo_7),
    .b       (square_lo_7),
    .product (right_lo_10)
  );

  skt_decision_multiply #(.A_W(27), .B_W(30), .A_CHUNKS(4), .B_CHUNKS(8), .STAGES(3)) u_right_hi (
    .clk     (clk),
    .a       (count_hi_7),
    .b       (square_hi_7),
    .product (right_hi_10)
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
