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
  input  logic [25:0] floor_read,
  input  logic [15:0] power_thr,
  input  logic [3:0]  limit_shift,
  input  logic [3:0]  floor_step,
  output logic        over_floor,
  output logic        over_limit,
  output logic [25:0] mean,
  output logic [25:0] floor_blend
);

  // Leading one of M, table index, M*POWER_THR and M*limit
  logic [3:0]  lead_next;
  logic [3:0]  lead_1;
  logic [6:0]  recip_index_1;
  logic [26:0] count_thr_2;
  logic [26:0] limit_product_2;
  logic        limit_none_1;
  logic [34:0] s1_1;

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
    limit_none_1  <= limit_read == NO_LIMIT;
    s1_1          <= s1;
  end

  skt_decision_multiply #(.A_W(11), .B_W(16)) u_count_thr (
    .clk     (clk),
    .a       (count),
    .b       (power_thr),
    .product (count_thr_2)
  );

  skt_decision_multiply #(.A_W(11), .B_W(16)) u_limit_product (
    .clk     (clk),
    .a       (count),
    .b       (limit_read),
    .product (limit_product_2)
  );

  // Reciprocal and shifted limit
  logic [16:0] recip_value;
  logic [16:0] recip_2;
  logic [3:0]  lead_2;
  logic        limit_none_2;
  logic [34:0] s1_2;
  logic [41:0] limit_threshold_3;
  logic        limit_none_3;
  logic [34:0] s1_3;

  skt_recip_rom u_recip_rom (
    .index (recip_index_1),
    .recip (recip_value)
  );

  always_ff @(posedge clk) begin
    recip_2           <= recip_value;
    lead_2            <= lead_1;
    limit_none_2      <= limit_none_1;
    s1_2              <= s1_1;
    limit_threshold_3 <= 42'(limit_product_2) << limit_shift;
    limit_none_3      <= limit_none_2;
    s1_3              <= s1_2;
  end

  // Limit test
  logic over_limit_4;

  always_ff @(posedge clk) begin
    over_limit_4 <= !limit_none_3 && (42'(s1_3) > limit_threshold_3);
  end

  skt_decision_delay #(.WIDTH(1), .STAGES(3)) u_over_limit_7 (
    .clk  (clk),
    .din  (over_limit_4),
    .dout (over_limit)
  );

  // Mean power, S1*T >> (15+e)
  logic [51:0] s1_recip_4;
  logic [3:0]  lead_4;
  logic [51:0] mean_wide;
  logic [25:0] mean_5;

  skt_decision_multiply #(.A_W(17), .B_W(35)) u_s1_recip (
    .clk     (clk),
    .a       (recip_2),
    .b       (s1_2),
    .product (s1_recip_4)
  );

  skt_decision_delay #(.WIDTH(4), .STAGES(2)) u_lead_4 (
    .clk  (clk),
    .din  (lead_2),
    .dout (lead_4)
  );

  assign mean_wide = s1_recip_4 >> (6'd15 + 6'(lead_4));

  always_ff @(posedge clk) begin
    mean_5 <= (|mean_wide[51:26]) ? '1 : mean_wide[25:0];
  end

  // M*floor*POWER_THR
  logic [26:0] count_thr_4;
  logic [52:0] floor_threshold_6;
  logic [34:0] s1_6;

  skt_decision_delay #(.WIDTH(27), .STAGES(2)) u_count_thr_4 (
    .clk  (clk),
    .din  (count_thr_2),
    .dout (count_thr_4)
  );

  skt_decision_multiply #(.A_W(27), .B_W(26)) u_floor_threshold (
    .clk     (clk),
    .a       (count_thr_4),
    .b       (floor_read),
    .product (floor_threshold_6)
  );

  skt_decision_delay #(.WIDTH(35), .STAGES(3)) u_s1_6 (
    .clk  (clk),
    .din  (s1_3),
    .dout (s1_6)
  );

  always_ff @(posedge clk) begin
    over_floor <= 53'({s1_6, 14'd0}) > floor_threshold_6;
  end

  // Floor step toward the mean
  // The sum is taken modulo 2^26, because the stepped floor always lies
  // between the old floor and the mean.
  logic [25:0] floor_5;
  logic [25:0] floor_6;
  logic [26:0] mean_floor_diff;
  logic [25:0] floor_step_diff_6;
  logic [25:0] mean_6;

  assign mean_floor_diff = {1'b0, mean_5} - {1'b0, floor_5};

  always_ff @(posedge clk) begin
    floor_5           <= floor_read;
    floor_6           <= floor_5;
    floor_step_diff_6 <= 26'($signed(mean_floor_diff) >>> floor_step);
    mean_6            <= mean_5;
    floor_blend       <= floor_6 + floor_step_diff_6;
    mean              <= mean_6;
  end

endmodule
