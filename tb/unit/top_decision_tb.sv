// ----------------------------------------------------------------------------
// top_decision_tb.sv : arbiter, decision and record queue against reference
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module top_decision_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  always #0.34 clk = ~clk;

  // Links
  logic [7:0]   rd_valid;
  logic [7:0]   rd_last;
  logic [131:0] rd_data [8];
  logic [7:0]   rd_ready;

  // Slots and decision
  logic         access_wait;
  logic         access_floor;
  logic         access_grant;
  logic         item_valid;
  logic [2:0]   item_lane;
  logic         item_last;
  logic [131:0] item_data;
  logic         arbiter_busy;
  logic         init_done;
  logic         init_hold;
  logic         init_ack;
  logic         core_restart;
  logic         restart_seen = 1'b0;
  logic [9:0]   int_len;
  logic [15:0]  kurt_lo;
  logic [15:0]  kurt_hi;
  logic [15:0]  power_thr;
  logic [3:0]   limit_shift;
  logic [3:0]   floor_step;
  logic         acc_req = 1'b0;
  logic         acc_write = 1'b0;
  logic         acc_limit = 1'b0;
  logic [10:0]  acc_index = '0;
  logic [38:0]  acc_wdata = '0;
  logic         acc_ack;
  logic [38:0]  acc_rdata;
  logic         rec_valid;
  logic         rec_sweep;
  logic [63:0]  rec_beat0;
  logic [63:0]  rec_beat1;
  logic         decision_busy;
  logic [63:0]  tdata;
  logic         tvalid;
  logic         tready = 1'b0;
  logic         tlast;
  logic [3:0]   drop_count;
  logic [3:0]   sweep_count;

  skt_arbiter u_arbiter (
    .clk (clk), .rst_n (rst_n), .rd_valid (rd_valid), .rd_last (rd_last), .rd_data (rd_data),
    .rd_ready (rd_ready), .hold (init_hold), .access_wait (access_wait), .access_floor (access_floor),
    .access_index (acc_index), .access_grant (access_grant),
    .item_valid (item_valid), .item_lane (item_lane), .item_last (item_last), .item_data (item_data),
    .busy (arbiter_busy));

  skt_decision u_decision (
    .clk (clk), .rst_n (rst_n), .item_valid (item_valid), .item_lane (item_lane), .item_last (item_last),
    .item_data (item_data), .access_grant (access_grant), .access_wait (access_wait),
    .access_floor (access_floor), .access_index (), .init_done (init_done), .init_hold (init_hold),
    .init_req (1'b0), .init_ack (init_ack), .core_restart (core_restart), .restart_seen (restart_seen),
    .int_len (int_len), .kurt_lo (kurt_lo), .kurt_hi (kurt_hi), .power_thr (power_thr), .limit_shift (limit_shift),
    .floor_step (floor_step), .acc_req (acc_req), .acc_write (acc_write), .acc_limit (acc_limit),
    .acc_index (acc_index), .acc_wdata (acc_wdata), .acc_ack (acc_ack), .acc_rdata (acc_rdata),
    .rec_valid (rec_valid), .rec_sweep (rec_sweep), .rec_beat0 (rec_beat0), .rec_beat1 (rec_beat1),
    .busy (decision_busy));

  skt_record_queue u_record_queue (
    .clk (clk), .rst_n (rst_n), .push (rec_valid), .push_sweep (rec_sweep), .push_beat0 (rec_beat0),
    .push_beat1 (rec_beat1), .m_axis_tdata (tdata), .m_axis_tvalid (tvalid), .m_axis_tready (tready),
    .m_axis_tlast (tlast), .drop_count (drop_count), .sweep_count (sweep_count));

  // Register file's answer to the core reset notice, in pulses as on axi_clk
  always_ff @(posedge clk) begin
    restart_seen <= rst_n && core_restart && !restart_seen;
  end

  // Lane sources
  logic [132:0] lane_items [8][$];
  int           errors = 0;

  for (genvar n = 0; n < 8; n++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd_valid[n] <= 1'b0;
      end else begin
        if (rd_valid[n] && rd_ready[n]) begin
          rd_valid[n] <= 1'b0;
        end
        if ((!rd_valid[n] || rd_ready[n]) && lane_items[n].size() > 0 && ($urandom_range(0, 3) != 0)) begin
          {rd_last[n], rd_data[n]} <= lane_items[n].pop_front();
          rd_valid[n]              <= 1'b1;
        end
      end
    end
  end

  // Register-file style access
  semaphore access_lock = new(1);

  task automatic access(input bit write, input bit limit, input logic [10:0] index,
                        input logic [38:0] data, output logic [38:0] result);
    access_lock.get(1);
    @(posedge clk);
    acc_write <= write;
    acc_limit <= limit;
    acc_index <= index;
    acc_wdata <= data;
    @(posedge clk);
    acc_req <= 1'b1;
    while (!acc_ack) @(posedge clk);
    result = acc_rdata;
    acc_req <= 1'b0;
    while (acc_ack) @(posedge clk);
    access_lock.put(1);
  endtask

  // Records
  logic [63:0]  got [8][$];
  logic [63:0]  beat0_hold;
  int           records = 0;
  int           tready_mode = 0;

  always_ff @(posedge clk) begin
    if (tvalid && tready) begin
      if (!tlast) begin
        beat0_hold <= tdata;
      end else begin
        got[beat0_hold[59:57]].push_back(beat0_hold);
        got[beat0_hold[59:57]].push_back(tdata);
        records <= records + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (tready_mode == 1) tready <= 1'b1;
    else if (tready_mode == 2) tready <= ($urandom_range(0, 2) != 0);
    else tready <= 1'b0;
  end

  // Hazard probe
  // A floor write is launched when the marked item leaves the arbiter, and
  // must complete only after that lane-bin has been written back.
  logic [38:0]  hazard_entry;
  longint       hazard_issue = -1;
  longint       hazard_done = -1;
  longint       cycle = 0;
  logic         hazard_fire = 1'b0;
  logic [10:0]  hazard_index;
  logic [131:0] hazard_data;
  bit           probe_near = 1'b0;

  // Early write probe
  // A floor write launched two items ahead of its lane-bin must be granted
  // before that lane-bin is issued, so that the decision reads the new entry.
  logic [131:0] early_trigger_data;
  logic [131:0] early_quiet_data;
  logic [131:0] early_data;
  logic [38:0]  early_entry;
  bit           early_fired = 1'b0;
  longint       early_grant = -1;
  longint       early_issue = -1;
  int           early_lane = 0;

  always @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (rd_valid[n] && (rd_data[n] == hazard_data || rd_data[n] == early_quiet_data)) probe_near = 1'b1;
    end
    if (early_fired && early_grant < 0 && access_grant && acc_write && !acc_limit
        && acc_index == {3'(early_lane), early_data[130:123]}) early_grant = cycle;
    if (early_fired && item_valid && !item_last && item_data == early_data && early_issue < 0) early_issue = cycle;
  end

  always @(posedge clk) cycle <= cycle + 1;


  // Slot rules
  // Items leave at most every second cycle, and a slot taken from waiting
  // lane-bins follows the previous one by at least 17 slots.
  longint       last_item = -10;
  longint       last_contested_grant = -100;
  int           contested_grants = 0;
  longint       request_start = -1;
  longint       access_latency_max = 0;
  bit           load_phase = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (item_valid) begin
        if (cycle - last_item < 2) begin
          $display("FAIL items on consecutive cycles at %0d", cycle);
          errors++;
        end
        last_item = cycle;
      end
      if (item_valid && access_grant) begin
        $display("FAIL item and access in one slot at %0d", cycle);
        errors++;
      end
      if (u_arbiter.give_up && u_arbiter.contested) begin
        if (cycle - last_contested_grant < 34) begin
          $display("FAIL slots given up %0d cycles apart", cycle - last_contested_grant);
          errors++;
        end
        last_contested_grant = cycle;
        contested_grants++;
      end
      if (acc_req && !acc_ack && request_start < 0) request_start = cycle;
      if (acc_ack && request_start >= 0) begin
        if (load_phase && cycle - request_start > access_latency_max) access_latency_max = cycle - request_start;
        request_start = -1;
      end
    end
  end

  // Hold-back rule
  // A lane-bin that matches a floor access waiting for three cycles or more
  // must not be issued before that access is done.
  logic [10:0]  item_index [$];
  int           floor_wait = 0;
  int           held_back = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (item_valid && !item_last && floor_wait >= 3 && {item_lane, item_data[130:123]} == acc_index) begin
        $display("FAIL lane-bin %h issued while its floor access waited %0d cycles", acc_index, floor_wait);
        errors++;
      end
      for (int n = 0; n < 8; n++) begin
        if (u_arbiter.held[n] && u_arbiter.blocked[n]) held_back++;
      end
      floor_wait = access_floor ? floor_wait + 1 : 0;
    end
  end

  string dir;
  int    fd;
  int    code;

  initial begin
    logic [38:0] result;
    logic [38:0] cfg_hazard;
    int          stall;
    int          dropped_total;
    int          lane;
    int          last;
    int          hz;
    logic [131:0] data;
    logic [63:0] beat0;
    logic [63:0] beat1;
    int          kind;
    logic [38:0] value;
    logic [10:0] index;
    int          expected = 0;
    int          lane_pos [8];

    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    fd = $fopen({dir, "/cfg.txt"}, "r");
    code = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h", kurt_lo, kurt_hi, power_thr, limit_shift, floor_step,
                   int_len, stall, dropped_total, cfg_hazard, early_entry);
    if (code != 10) begin
      $display("FAIL %s/cfg.txt holds %0d fields, 10 expected", dir, code);
      errors++;
    end
    $fclose(fd);
    hazard_entry = cfg_hazard;

    repeat (20) @(posedge clk);
    rst_n <= 1'b1;

    // Access held until initialization ends
    fork
      access(1'b0, 1'b0, 11'd5, '0, result);
      begin
        while (!init_done) @(posedge clk);
        $display("init done at cycle %0d", cycle);
      end
    join
    if (result !== 39'd0) begin
      $display("FAIL init floor entry %h", result);
      errors++;
    end
    access(1'b0, 1'b1, 11'h7FF, '0, result);
    if (result !== 39'hFFFF) begin
      $display("FAIL init limit %h", result);
      errors++;
    end

    // Floors and limits
    fd = $fopen({dir, "/setup.txt"}, "r");
    while ($fscanf(fd, "%d %h %h", kind, index, value) == 3) begin
      access(1'b1, kind != 0, index, value, result);
    end
    $fclose(fd);

    // Items
    fd = $fopen({dir, "/items.txt"}, "r");
    while ($fscanf(fd, "%h %h %h %h", lane, last, hz, data) == 4) begin
      lane_items[lane].push_back({last[0], data});
      if (!last[0]) item_index.push_back({lane[2:0], data[130:123]});
      if (hz == 1) begin
        hazard_index = {lane[2:0], data[130:123]};
        hazard_data  = data;
      end
      if (hz == 2) early_trigger_data = data;
      if (hz == 4) early_quiet_data = data;
      if (hz == 3) begin
        early_data = data;
        early_lane = lane;
      end
    end
    $fclose(fd);
    tready_mode = stall ? 0 : 2;

    fork
      begin
        while (!(item_valid && !item_last && item_data == hazard_data
                 && {item_lane, item_data[130:123]} == hazard_index)) @(posedge clk);
        hazard_issue = cycle;
        access(1'b1, 1'b0, hazard_index, hazard_entry, result);
        hazard_done = cycle;
      end
    join_none

    fork
      begin
        logic [38:0] early_result;
        forever begin
          bit seen;
          seen = 1'b0;
          for (int n = 0; n < 8; n++) if (rd_valid[n] && rd_data[n] == early_trigger_data) seen = 1'b1;
          if (seen) break;
          @(posedge clk);
        end
        early_fired = 1'b1;
        access(1'b1, 1'b0, {3'(early_lane), early_data[130:123]}, early_entry, early_result);
      end
    join_none

    // Accesses under load
    load_phase = 1'b1;
    repeat (25) begin
      if (probe_near) break;
      access(1'b0, 1'b1, 11'($urandom_range(0, 2047)), '0, result);
      access(1'b0, 1'b0, item_index[$urandom_range(0, item_index.size() - 1)], '0, result);
    end
    load_phase = 1'b0;

    // Drain
    begin
      int idle;
      idle = 0;
      while (idle < 200) begin
        @(posedge clk);
        if (arbiter_busy || decision_busy || rd_valid != 0 || lane_items[0].size() != 0
            || lane_items[7].size() != 0) idle = 0;
        else idle++;
      end
    end
    tready_mode = 2;
    repeat (3000) @(posedge clk);

    // Records per lane
    fd = $fopen({dir, "/expect.txt"}, "r");
    for (int n = 0; n < 8; n++) lane_pos[n] = 0;
    while ($fscanf(fd, "%h %h %h", lane, beat0, beat1) == 3) begin
      expected++;
      if (lane_pos[lane] + 1 >= got[lane].size() + 1) begin
        $display("FAIL lane %0d record %0d missing", lane, lane_pos[lane] / 2);
        errors++;
      end else if (got[lane][lane_pos[lane]] !== beat0 || got[lane][lane_pos[lane] + 1] !== beat1) begin
        if (errors < 20) begin
          $display("FAIL lane %0d record %0d got %h %h expected %h %h", lane, lane_pos[lane] / 2,
                   got[lane][lane_pos[lane]], got[lane][lane_pos[lane] + 1], beat0, beat1);
        end
        errors++;
      end
      lane_pos[lane] += 2;
    end
    $fclose(fd);
    if (records != expected) begin
      $display("FAIL %0d records received, %0d expected", records, expected);
      errors++;
    end
    if (drop_count !== 4'(dropped_total)) begin
      $display("FAIL drop count %0d, expected %0d mod 16", drop_count, dropped_total);
      errors++;
    end

    // Early write ordering
    $display("early probe: granted at %0d, lane-bin issued at %0d", early_grant, early_issue);
    if (early_grant < 0 || early_issue < 0 || early_grant >= early_issue) begin
      $display("FAIL early floor write not ahead of its lane-bin");
      errors++;
    end

    // Hazard ordering
    if (hazard_issue < 0 || hazard_done < 0) begin
      $display("FAIL hazard probe never fired");
      errors++;
    end else begin
      $display("hazard probe: item issued at %0d, access done at %0d", hazard_issue, hazard_done);
      if (hazard_done - hazard_issue > 40) begin
        $display("FAIL hazard probe started late, the hold was not exercised");
        errors++;
      end
      if (hazard_done - hazard_issue < 16) begin
        $display("FAIL access to a lane-bin in flight completed early");
        errors++;
      end
    end

    // Floors after the run
    fd = $fopen({dir, "/floors.txt"}, "r");
    while ($fscanf(fd, "%h %h", index, value) == 2) begin
      access(1'b0, 1'b0, index, '0, result);
      if (result !== value) begin
        $display("FAIL floor entry %h got %h expected %h", index, result, value);
        errors++;
      end
    end
    $fclose(fd);

    $display("%0d records checked, %0d dropped", expected, dropped_total);
    $display("%0d slots given up while lane-bins waited, longest access under load %0d cycles, %0d lane-bin cycles held back",
             contested_grants, access_latency_max, held_back);
    if (access_latency_max > 40) begin
      $display("FAIL access under load took %0d cycles", access_latency_max);
      errors++;
    end
    if (errors == 0) $display("PASS top_decision_tb %s", dir);
    else $display("FAIL top_decision_tb %s errors %0d", dir, errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
