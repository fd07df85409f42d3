// ----------------------------------------------------------------------------
// skt_decision_power.sv : floor and limit tests, mean power update
// ----------------------------------------------------------------------------
module skt_decision_power
  import skt_pkg::*;
(
  input  logic        clk,
  input  logic [34:0] s1,
  input  logic [10:0] count,
  input  logic [15:0] limit_read,
  input  logic [25:0] floor_test,
  input  logic [25:0] floor_read,
  input  logic [15:0] power_thr,
  input  logic [3:0]  limit_shift,
  input  logic [3:0]  floor_step,
  output logic        over_floor,
  output logic        over_limit,
  output logic [25:0] mean,
  output logic [25:0] floor_blend
);

  // Leading one of M, table index and M*POWER_THR
  logic [3:0]  lead_next;
  logic [3:0]  lead_1;
  logic [6:0]  recip_index_1;
  logic [10:0] count_1;
  logic [34:0] s1_1;
  logic [26:0] count_thr_2;

  always_comb begin
    lead_next = 4'd0;
    for (int b = 1; b < 11; b++) begin
      if (count[b]) begin
        lead_next = 4'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    lead_1        <= lead_next;
    recip_index_1 <= 7'((count << (4'd10 - lead_next)) >> 3);
    count_1       <= count;
    s1_1          <= s1;
  end

  skt_decision_multiply #(.A_W(11), .B_W(16), .A_CHUNKS(3), .B_CHUNKS(2)) u_count_thr (
    .clk     (clk),
    .a       (count),
    .b       (power_thr),
    .product (count_thr_2)
  );

  // Reciprocal
  logic [16:0] recip_value;
  logic [16:0] recip_2;
  logic [3:0]  lead_2;
  logic [10:0] count_2;
  logic [34:0] s1_2;

  skt_recip_rom u_recip_rom (
    .index (recip_index_1),
    .recip (recip_value)
  );

  always_ff @(posedge clk) begin
    recip_2 <= recip_value;
    lead_2  <= lead_1;
    count_2 <= count_1;
    s1_2    <= s1_1;
  end

  // S1*T, M*limit and M*floor*POWER_THR
  logic [51:0] s1_recip_5;
  logic [3:0]  lead_5;
  logic [26:0] limit_product_4;
  logic        limit_none_3;
  logic        limit_none_4;
  logic [52:0] floor_threshold_5;
  logic [34:0] s1_5;

  skt_decision_multiply #(.A_W(17), .B_W(35), .A_CHUNKS(3), .B_CHUNKS(9), .STAGES(3)) u_s1_recip (
    .clk     (clk),
    .a       (recip_2),
    .b       (s1_2),
    .product (s1_recip_5)
  );

  skt_decision_delay #(.WIDTH(4), .STAGES(3)) u_lead_5 (
    .clk  (clk),
    .din  (lead_2),
    .dout (lead_5)
  );

  skt_decision_multiply #(.A_W(11), .B_W(16), .A_CHUNKS(3), .B_CHUNKS(2)) u_limit_product (
    .clk     (clk),
    .a       (count_2),
    .b       (limit_read),
    .product (limit_product_4)
  );

  always_ff @(posedge clk) begin
    limit_none_3 <= limit_read == NO_LIMIT;
    limit_none_4 <= limit_none_3;
  end

  skt_decision_multiply #(.A_W(27), .B_W(26), .A_CHUNKS(4), .B_CHUNKS(7), .STAGES(3)) u_floor_threshold (
    .clk     (clk),
    .a       (count_thr_2),
    .b       (floor_test),
    .product (floor_threshold_5)
  );

  skt_decision_delay #(.WIDTH(35), .STAGES(3)) u_s1_5 (
    .clk  (clk),
    .din  (s1_2),
    .dout (s1_5)
  );

  // Limit and floor tests
  logic [41:0] limit_threshold_5;
  logic        limit_none_5;
  logic        over_limit_6;
  logic        over_floor_6;

  always_ff @(posedge clk) begin
    limit_threshold_5 <= 42'(limit_product_4) << limit_shift;
    limit_none_5      <= limit_none_4;
    over_limit_6      <= !limit_none_5 && (42'(s1_5) > limit_threshold_5);
    over_floor_6      <= 53'({s1_5, 14'd0}) > floor_threshold_5;
  end

  skt_decision_delay #(.WIDTH(2), .STAGES(3)) u_tests_9 (
    .clk  (clk),
    .din  ({over_limit_6, over_floor_6}),
    .dout ({over_limit, over_floor})
  );

  // Mean power, S1*T >> (15+e)
  logic [51:0] mean_wide;
  logic [25:0] mean_6;

  assign mean_wide = s1_recip_5 >> (6'd15 + 6'(lead_5));

  always_ff @(posedge clk) begin
    mean_6 <= (|mean_wide[51:26]) ? '1 : mean_wide[25:0];
  end

  // Floor step toward the mean
  // The sum is taken modulo 2^26, because the stepped floor always lies
  // between the old floor and the mean.
  logic [26:0] mean_floor_diff_7;
  logic [25:0] floor_7;
  logic [25:0] floor_8;
  logic [25:0] floor_step_diff_8;
  logic [25:0] mean_7;
  logic [25:0] mean_8;

  always_ff @(posedge clk) begin
    mean_floor_diff_7 <= {1'b0, mean_6} - {1'b0, floor_read};
    floor_7           <= floor_read;
    mean_7            <= mean_6;
    floor_step_diff_8 <= 26'($signed(mean_floor_diff_7) >>> floor_step);
    floor_8           <= floor_7;
    mean_8            <= mean_7;
    floor_blend       <= floor_8 + floor_step_diff_8;
    mean              <= mean_8;
  end

endmodule
