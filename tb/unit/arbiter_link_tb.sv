// ----------------------------------------------------------------------------
// arbiter_link_tb.sv : readout links from the lanes' queues to the arbiter
// ----------------------------------------------------------------------------
// Eight lane readout queues (skt_readout, the lane's port logic), the
// register stage beside each lane (skt_lane_stage) and the arbiter
// (skt_arbiter), wired as in skt_top, on one clock that runs every cycle (the
// decision clock's gate is left out). Items are pushed into the queues in
// bursts and in lone pairs 1 to 30 cycles apart, at random times on random
// lanes, with random hold and floor-access slots at the arbiter. Every item
// pushed must leave the arbiter once, in its lane's order, with its data, and
// rd_ready of a link must rise at most once in six cycles (specification,
// section 3.5, Readout link). The bench ends with UNIT PASS or UNIT FAIL.
`timescale 1ns/1ps
module arbiter_link_tb;

  import skt_pkg::*;

  localparam int LINK_SPACING = 6;
  localparam int PHASES       = 6;
  localparam int PHASE_CYCLES = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.34 clk = ~clk;

  // ==========================================================================
  // Lanes, stages and arbiter
  // ==========================================================================
  logic [7:0]         push;
  logic [RD_W-1:0]    push_item [8];
  logic [7:0]         push_end;
  logic [31:0]        end_frames [8];
  logic [READOUT_SPACE_W-1:0] space [8];

  logic [7:0]         lane_valid;
  logic [7:0]         lane_last;
  logic [131:0]       lane_data [8];
  logic [7:0]         lane_ready;
  logic [7:0]         seen_valid;
  logic [7:0]         seen_last;
  logic [131:0]       seen_data [8];
  logic [7:0]         rd_ready;

  logic               hold = 1'b0;
  logic               access_wait = 1'b0;
  logic               access_grant;
  logic               item_valid;
  logic [2:0]         item_lane;
  logic               item_last;
  logic [131:0]       item_data;
  logic               busy;

  for (genvar n = 0; n < 8; n++) begin : g_lane
    logic unused_busy;
    logic unused_enable, unused_win_req, unused_win_ack, unused_parked;
    logic [9:0]  unused_int_len;
    logic [4:0]  unused_power_shift;
    logic [7:0]  unused_win_addr, unused_dropped;
    logic [15:0] unused_win_data;
    logic [31:0] unused_frames;
    logic [1:0]  unused_lost;

    skt_readout u_readout (
      .clk        (clk),
      .rst_n      (rst_n),
      .reserve_a  (push[n]),
      .reserve_b  (1'b0),
      .cancel_a   (1'b0),
      .cancel_b   (1'b0),
      .space      (space[n]),
      .push_a     (push[n]),
      .item_a     (push_item[n]),
      .push_b     (1'b0),
      .item_b     ('0),
      .push_end   (push_end[n]),
      .end_flush  (1'b0),
      .end_frames (end_frames[n]),
      .rd_valid   (lane_valid[n]),
      .rd_ready   (lane_ready[n]),
      .rd_last    (lane_last[n]),
      .rd_data    (lane_data[n]),
      .busy       (unused_busy)
    );

    skt_lane_stage u_stage (
      .clk              (clk),
      .rst_n            (rst_n),
      .enable           (1'b0),
      .int_len          ('0),
      .power_shift      ('0),
      .win_req          (1'b0),
      .win_addr         ('0),
      .win_data         ('0),
      .lane_enable      (unused_enable),
      .lane_int_len     (unused_int_len),
      .lane_power_shift (unused_power_shift),
      .lane_win_req     (unused_win_req),
      .lane_win_addr    (unused_win_addr),
      .lane_win_data    (unused_win_data),
      .rd_ready         (rd_ready[n]),
      .lane_rd_ready    (lane_ready[n]),
      .lane_rd_valid    (lane_valid[n]),
      .rd_valid_seen    (seen_valid[n]),
      .lane_rd_last     (lane_last[n]),
      .lane_rd_data     (lane_data[n]),
      .rd_last_seen     (seen_last[n]),
      .rd_data_seen     (seen_data[n]),
      .lane_win_ack     (1'b0),
      .lane_frames      ('0),
      .lane_dropped     ('0),
      .lane_lost        ('0),
      .lane_parked      (1'b0),
      .win_ack          (unused_win_ack),
      .frames           (unused_frames),
      .dropped          (unused_dropped),
      .lost             (unused_lost),
      .parked           (unused_parked)
    );
  end

  skt_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_valid     (seen_valid),
    .rd_last      (seen_last),
    .rd_data      (seen_data),
    .rd_ready     (rd_ready),
    .hold         (hold),
    .access_wait  (access_wait),
    .access_floor (1'b0),
    .access_index ('0),
    .access_grant (access_grant),
    .item_valid   (item_valid),
    .item_lane    (item_lane),
    .item_last    (item_last),
    .item_data    (item_data),
    .busy         (busy)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int     failures = 0;
  int     spacing_failures = 0;
  int     item_failures = 0;
  longint cycle = 0;
  longint delivered = 0;
  longint pushed = 0;
  longint lone_pairs = 0;
  longint ready_last [8];
  logic [132:0] expected [8][$];

  // Spacing and item failures are counted apart; the first five of each
  // are shown.
  task automatic fail(input bit item, input string what);
    failures++;
    if (item) item_failures++;
    else spacing_failures++;
    if ((item ? item_failures : spacing_failures) <= 5) $display("[%0d] UNIT FAIL %s", cycle, what);
  endtask

  // Outputs change at the rising edge and are read at the falling edge.
  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      for (int n = 0; n < 8; n++) ready_last[n] = -longint'(LINK_SPACING);
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (rd_ready[n]) begin
          if (cycle - ready_last[n] < longint'(LINK_SPACING))
            fail(0, $sformatf("rd_ready of link %0d %0d cycles after its previous pulse", n, cycle - ready_last[n]));
          ready_last[n] = cycle;
        end
      end
      if (item_valid) begin
        if (expected[item_lane].size() == 0) begin
          fail(1, $sformatf("item from lane %0d that the lane never queued: %h", item_lane, item_data));
        end else begin
          int at;
          at = -1;
          for (int k = 0; k < expected[item_lane].size() && at < 0; k++)
            if (expected[item_lane][k] == {item_last, item_data}) at = k;
          if (at < 0) begin
            fail(1, $sformatf("lane %0d gave %b %h, which it never queued or gave before",
                              item_lane, item_last, item_data));
          end else begin
            if (at > 0)
              fail(1, $sformatf("lane %0d lost %0d queued items before the one it gave (%b %h)",
                                item_lane, at, item_last, item_data));
            for (int k = 0; k <= at; k++) void'(expected[item_lane].pop_front());
            delivered++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // A lane pushes only while its queue has room for one item and the
  // end-of-sweep slot, as the accumulator does.
  int unsigned seed = 1;
  int          wait_cycles [8];
  int          pair_gap [8];
  int          burst_left [8];
  bit          active [8];
  int          phase = 0;
  longint      serial [8];

  function automatic int unsigned draw(input int unsigned range);
    seed = seed * 1103515245 + 12345;
    return (seed >> 8) % range;
  endfunction

  function automatic logic [RD_W-1:0] make_item(input int n);
    logic [159:0] v;
    v = {$urandom, $urandom, $urandom, $urandom, $urandom};
    v[127:96] = {8'(n), 24'(serial[n])};
    return v[RD_W-1:0];
  endfunction

  // Drives the pushes for the cycle ahead, after the falling edge checks
  always @(negedge clk) begin
    #0.05;
    push = '0;
    push_end = '0;
    if (rst_n) begin
      for (int n = 0; n < 8; n++) begin
        bit room;
        room = space[n] >= READOUT_SPACE_W'(2);
        if (!active[n]) continue;
        if (burst_left[n] > 0 && room) begin
          push[n] = 1'b1;
          burst_left[n]--;
        end else if (pair_gap[n] > 0) begin
          pair_gap[n]--;
          if (pair_gap[n] == 0 && room) push[n] = 1'b1;
        end else if (wait_cycles[n] > 0) begin
          wait_cycles[n]--;
        end else begin
          case (draw(4))
            0: burst_left[n] = 1 + draw(20);
            1: begin
                 // A lone item now and another 1 to 30 cycles later
                 if (room) push[n] = 1'b1;
                 pair_gap[n] = 1 + draw(30);
                 lone_pairs++;
               end
            2: if (room) push_end[n] = 1'b1;
            default: ;
          endcase
          wait_cycles[n] = draw(3) == 0 ? 0 : 20 + draw(60);
        end
        if (push[n] | push_end[n]) begin
          push_item[n] = make_item(n);
          end_frames[n] = 32'(serial[n]);
          if (push[n]) expected[n].push_back({1'b0, push_item[n]});
          else         expected[n].push_back({1'b1, 1'b0, {(RD_W - 33){1'b0}}, end_frames[n]});
          serial[n]++;
          pushed++;
        end
      end
      // Hold and floor-access slots take the arbiter away now and then
      hold = (phase % 2 == 1) && draw(8) == 0;
      access_wait = (phase >= 2) && draw(6) == 0;
    end
  end

  initial begin
    longint start;
    push = '0;
    push_end = '0;
    for (int n = 0; n < 8; n++) begin
      push_item[n] = '0;
      end_frames[n] = '0;
      serial[n] = 0;
      wait_cycles[n] = 0;
      pair_gap[n] = 0;
      burst_left[n] = 0;
      active[n] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    // Six phases, of one, two, three, five, eight and eight lanes drawn at
    // random (a lane drawn twice leaves one fewer), each ended by a drain in
    // which no lane pushes. Holds come in odd phases and floor-access waits
    // from the third phase on.
    for (phase = 0; phase < PHASES; phase++) begin
      int lanes;
      lanes = (phase == 0) ? 1 : (phase == 1) ? 2 : (phase == 2) ? 3 : (phase == 3) ? 5 : 8;
      for (int n = 0; n < 8; n++) active[n] = 0;
      for (int k = 0; k < lanes; k++) active[draw(8)] = 1;
      start = cycle;
      while (cycle - start < longint'(PHASE_CYCLES)) @(posedge clk);
      for (int n = 0; n < 8; n++) active[n] = 0;
      repeat (400) @(posedge clk);
      for (int n = 0; n < 8; n++)
        if (expected[n].size() != 0) fail(1, $sformatf("lane %0d: %0d queued items never left the arbiter", n, expected[n].size()));
    end
    $display("UNIT pushed %0d items (%0d lone pairs started), delivered %0d", pushed, lone_pairs, delivered);
    if (pushed == 0 || lone_pairs == 0 || delivered != pushed) fail(1, "not every pushed item was delivered");
    if (failures == 0) $display("UNIT PASS");
    else $display("UNIT FAIL: %0d link spacing failures, %0d item failures, %0d items not delivered",
                  spacing_failures, item_failures, pushed - delivered);
    $finish;
  end

endmodule
