// ----------------------------------------------------------------------------
// flight_parity.sv : proof harness for the in-flight match's slot parity
// ----------------------------------------------------------------------------
module flight_parity (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   rd_valid,
  input  logic [7:0]   rd_last,
  input  logic [131:0] rd_data [8],
  input  logic         hold,
  input  logic         init_req,
  input  logic         restart_seen,
  input  logic [9:0]   int_len,
  input  logic [15:0]  kurt_lo,
  input  logic [15:0]  kurt_hi,
  input  logic [15:0]  power_thr,
  input  logic [3:0]   limit_shift,
  input  logic [3:0]   floor_step,
  input  logic         acc_req,
  input  logic         acc_write,
  input  logic         acc_limit,
  input  logic [10:0]  acc_index,
  input  logic [38:0]  acc_wdata
);

  localparam int FLIGHT = 11;

  logic [7:0]   rd_ready;
  logic         access_wait;
  logic         access_floor;
  logic [10:0]  access_index;
  logic         access_grant;
  logic         item_valid;
  logic [2:0]   item_lane;
  logic         item_last;
  logic [131:0] item_data;
  logic         arbiter_busy;
  logic         init_done;
  logic         init_ack;
  logic         core_restart;
  logic         acc_ack;
  logic [38:0]  acc_rdata;
  logic         rec_valid;
  logic         rec_sweep;
  logic [63:0]  rec_beat0;
  logic [63:0]  rec_beat1;
  logic         decision_busy;

  // One clock and one reset for both, as in the top
  skt_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_valid     (rd_valid),
    .rd_last      (rd_last),
    .rd_data      (rd_data),
    .rd_ready     (rd_ready),
    .hold         (hold),
    .access_wait  (access_wait),
    .access_floor (access_floor),
    .access_index (access_index),
    .access_grant (access_grant),
    .item_valid   (item_valid),
    .item_lane    (item_lane),
    .item_last    (item_last),
    .item_data    (item_data),
    .busy         (arbiter_busy)
  );

  skt_decision u_decision (
    .clk          (clk),
    .rst_n        (rst_n),
    .item_valid   (item_valid),
    .item_lane    (item_lane),
    .item_last    (item_last),
    .item_data    (item_data),
    .access_grant (access_grant),
    .access_wait  (access_wait),
    .access_floor (access_floor),
    .access_index (access_index),
    .init_done    (init_done),
    .init_req     (init_req),
    .init_ack     (init_ack),
    .core_restart (core_restart),
    .restart_seen (restart_seen),
    .int_len      (int_len),
    .kurt_lo      (kurt_lo),
    .kurt_hi      (kurt_hi),
    .power_thr    (power_thr),
    .limit_shift  (limit_shift),
    .floor_step   (floor_step),
    .acc_req      (acc_req),
    .acc_write    (acc_write),
    .acc_limit    (acc_limit),
    .acc_index    (acc_index),
    .acc_wdata    (acc_wdata),
    .acc_ack      (acc_ack),
    .acc_rdata    (acc_rdata),
    .rec_valid    (rec_valid),
    .rec_sweep    (rec_sweep),
    .rec_beat0    (rec_beat0),
    .rec_beat1    (rec_beat1),
    .busy         (decision_busy)
  );

  // Judged from the first reset edge on; rst_n is free after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) started <= 1'b1;
  end

  // Items reach the odd stages only in slot cycles
  always_comb begin
    if (started) begin
      for (int s = 1; s <= FLIGHT; s += 2) begin
        if (u_decision.stage_valid[s]) assert (u_arbiter.slot);
      end
    end
  end

  // Hazard with the last-flag test of stage m inverted
  logic [FLIGHT:1] mutant_match [FLIGHT+1];
  logic [FLIGHT:1] mutant_hazard;

  always_comb begin
    for (int m = 1; m <= FLIGHT; m++) begin
      for (int s = 1; s <= FLIGHT; s++) begin
        mutant_match[m][s] = u_decision.stage_valid[s]
                           && ((s == m) ? u_decision.stage_item[s].last : !u_decision.stage_item[s].last)
                           && ({u_decision.stage_item[s].lane, u_decision.stage_item[s].bin}
                               == u_decision.request_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 1; m <= FLIGHT; m++) begin
      if (!rst_n) begin
        mutant_hazard[m] <= 1'b0;
      end else begin
        mutant_hazard[m] <= u_decision.flight_match[0] | (|mutant_match[m]);
      end
    end
  end

  // The arbiter reads access_wait, the hazard's only reader, in slot cycles
  // alone, so an odd stage's inversion changes no grant
  always_comb begin
    if (started && u_arbiter.slot) begin
      for (int m = 1; m <= FLIGHT; m += 2) begin
        assert (mutant_hazard[m] == u_decision.hazard);
      end
    end
  end

endmodule

// Memories left open, so that their read data takes any value
module skt_ram_2048x39 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);
endmodule

module skt_ram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);
endmodule
