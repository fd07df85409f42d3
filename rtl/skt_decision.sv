// ----------------------------------------------------------------------------
// skt_decision.sv : decision pipeline with floor and limit memories
// ----------------------------------------------------------------------------
module skt_decision
  import skt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Slots from the arbiter
  input  logic         item_valid,
  input  logic [2:0]   item_lane,
  input  logic         item_last,
  input  logic [131:0] item_data,
  input  logic         access_grant,
  output logic         access_wait,
  output logic         access_floor,
  output logic [10:0]  access_index,
  output logic         init_done,
  output logic         init_hold,

  // Floor re-initialization and core reset notice
  input  logic         init_req,
  output logic         init_ack,
  output logic         core_restart,
  input  logic         restart_seen,

  // Configuration
  input  logic [9:0]   int_len,
  input  logic [15:0]  kurt_lo,
  input  logic [15:0]  kurt_hi,
  input  logic [15:0]  power_thr,
  input  logic [3:0]   limit_shift,
  input  logic [3:0]   floor_step,

  // Register-file memory access
  input  logic         acc_req,
  input  logic         acc_write,
  input  logic         acc_limit,
  input  logic [10:0]  acc_index,
  input  logic [38:0]  acc_wdata,
  output logic         acc_ack,
  output logic [38:0]  acc_rdata,

  // Records
  output logic         rec_valid,
  output logic         rec_sweep,
  output logic [63:0]  rec_beat0,
  output logic [63:0]  rec_beat1,

  output logic         busy
);

  // Issue to write-back, odd so that write-backs fall between slots
  localparam int DEPTH       = 13;
  localparam int READ_WAIT   = 4;
  localparam int POWER_START = 3;

  typedef struct packed {
    logic        last;
    logic [2:0]  lane;
    logic        flush;
    logic [7:0]  bin;
    logic [10:0] count;
    logic [34:0] s1;
    logic [31:0] low;
  } item_t;

  // Item fields
  item_t        item;
  logic [58:0]  item_s2;
  logic         item_read;

  assign item.last  = item_last;
  assign item.lane  = item_lane;
  assign item.flush = item_data[RD_FLUSH_BIT];
  assign item.bin   = item_data[RD_BIN_LSB +: 8];
  assign item.count = item_data[RD_M_LSB +: COUNT_W];
  assign item.s1    = item_data[RD_S1_LSB +: S1_W];
  assign item.low   = item_data[31:0];
  assign item_s2    = item_data[RD_S2_LSB +: S2_W];
  assign item_read  = item_valid & ~item_last;

  // Configuration, taken into the core clock
  logic [9:0]   cfg_int_len;
  logic [15:0]  cfg_kurt_lo;
  logic [15:0]  cfg_kurt_hi;
  logic [15:0]  cfg_power_thr;
  logic [3:0]   cfg_limit_shift;
  logic [3:0]   cfg_floor_step;

  always_ff @(posedge clk) begin
    cfg_int_len     <= int_len;
    cfg_kurt_lo     <= kurt_lo;
    cfg_kurt_hi     <= kurt_hi;
    cfg_power_thr   <= power_thr;
    cfg_limit_shift <= limit_shift;
    cfg_floor_step  <= floor_step;
  end

  // Item pipeline
  logic [DEPTH-1:1] stage_valid;
  item_t            stage_item [DEPTH];

  assign stage_item[0] = item;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:1], item_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s < DEPTH; s++) begin
      stage_item[s] <= stage_item[s-1];
    end
  end

  // Initialization pass
  // After a core reset the pass writes both memories. A floor
  // re-initialization writes the floor memory alone, and starts only once
  // every lane-bin in flight has written back, so that no write-back lands
  // on an entry already cleared. A request met while a pass is pending or
  // running is absorbed by it, because no lane-bin is decided before the
  // pass ends.
  //
  // A re-initialization starts only FLOOR_REST cycles after the previous one
  // ended, and lane-bins are served meanwhile. The rest is longer than a
  // full-rate drain of every lane-bin (4352 cycles), so at any rate of
  // POWER_SHIFT writes a sweep waits for one pass at most.
  localparam int FLOOR_REST = 4608;
  localparam int REST_W     = $clog2(FLOOR_REST + 1);

  logic         init_active;
  logic         init_limits;
  logic         init_wait;
  logic         init_drain;
  logic [10:0]  init_addr;
  logic [REST_W-1:0] rest_count;
  logic         resting;
  logic         drained;
  logic         writeback_valid;
  logic         limit_write_valid;
  logic         acc_active;

  assign drained = ~item_valid & ~(|stage_valid) & ~writeback_valid & ~access_grant & ~acc_active
                 & ~limit_write_valid;
  assign resting = rest_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active    <= 1'b1;
      init_limits    <= 1'b1;
      init_wait      <= 1'b0;
      init_drain     <= 1'b0;
      init_addr      <= '0;
      init_done      <= 1'b0;
      init_ack       <= 1'b0;
      rest_count     <= '0;
    end else begin
      init_ack <= init_req;
      if (init_req && !init_ack && init_done) begin
        init_wait  <= resting;
        init_drain <= ~resting;
        init_done  <= 1'b0;
      end
      if (init_wait && !resting) begin
        init_wait  <= 1'b0;
        init_drain <= 1'b1;
      end
      if (init_drain && drained) begin
        init_drain  <= 1'b0;
        init_active <= 1'b1;
        init_limits <= 1'b0;
        init_addr   <= '0;
      end
      if (init_active) begin
        init_addr <= init_addr + 11'd1;
        if (&init_addr) begin
          init_active <= 1'b0;
          init_done   <= 1'b1;
        end
      end
      if (init_active && !init_limits && (&init_addr)) begin
        rest_count <= REST_W'(FLOOR_REST);
      end else if (resting) begin
        rest_count <= rest_count - 1'b1;
      end
    end
  end

  // The arbiter takes no lane-bin from the drain to the end of the pass
  assign init_hold = init_drain | init_active;

  // Core reset notice
  // Raised by every core reset, so that the register file can fail a
  // transfer that the reset cut, and lowered once the register file has seen
  // it after the release. The register file answers with pulses, and only a
  // pulse that starts after the release counts, because axi_clk runs for a
  // few cycles into the reset.
  logic         restart_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_restart  <= 1'b1;
      restart_armed <= 1'b0;
    end else begin
      if (!restart_seen) begin
        restart_armed <= 1'b1;
      end
      if (restart_armed && restart_seen) begin
        core_restart <= 1'b0;
      end
    end
  end

  // Access request stage
  // The register file's request is registered before any logic reads it,
  // because it crosses the north strip from the axi_clk domain. Its fields
  // are held while the request is high, so the stage only delays it.
  logic         request_valid;
  logic         request_write;
  logic         request_limit;
  logic [10:0]  request_index;
  logic [38:0]  request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= acc_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= acc_write;
    request_limit <= acc_limit;
    request_index <= acc_index;
    request_wdata <= acc_wdata;
  end

  assign access_index = request_index;

  // Memory access handshake
  // Limit accesses go ahead while the floor memory alone is initialized or
  // waits for its rest.
  logic         acc_req_q;
  logic [4:0]   acc_stage;
  logic         hazard;
  logic         acc_ready;
  logic [127:0] limit_write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_req_q  <= 1'b0;
      acc_active <= 1'b0;
      acc_stage  <= '0;
      acc_ack    <= 1'b0;
    end else begin
      acc_req_q <= request_valid;
      acc_stage <= {acc_stage[3:0], access_grant};
      if (access_grant) begin
        acc_active <= 1'b1;
      end else if (acc_stage[4]) begin
        acc_active <= 1'b0;
      end
      if (acc_stage[4]) begin
        acc_ack <= 1'b1;
      end else if (!acc_req_q) begin
        acc_ack <= 1'b0;
      end
    end
  end

  assign acc_ready    = init_done | (request_limit & (init_active | init_wait) & ~init_limits);
  assign access_floor = acc_req_q & ~acc_ack & ~acc_active & ~request_limit;
  assign access_wait  = acc_req_q & ~acc_ack & ~acc_active & acc_ready & (request_limit | ~hazard);

  // Lane-bins in flight
  // A floor access to an entry between read and write-back waits, so that
  // it neither reads a stale entry nor is overwritten by the write-back.
  // An entry issued at t is written by the memory at t+DEPTH+2, and an
  // access granted at g reaches the memory at g+2, after a hazard flag
  // registered at g-1, so positions 0 to DEPTH-2 are compared.
  localparam int FLIGHT = DEPTH - 2;

  logic [FLIGHT:0] flight_match;

  always_comb begin
    flight_match[0] = item_read && ({item.lane, item.bin} == request_index);
    for (int s = 1; s <= FLIGHT; s++) begin
      flight_match[s] = stage_valid[s] && !stage_item[s].last
                     && ({stage_item[s].lane, stage_item[s].bin} == request_index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hazard <= 1'b0;
    end else begin
      hazard <= |flight_match;
    end
  end

  // Floor memory port
  logic         floor_en;
  logic         floor_we;
  logic [10:0]  floor_addr;
  logic [38:0]  floor_wdata;
  logic [38:0]  floor_rdata;
  logic [10:0]  writeback_addr;
  logic [38:0]  writeback_entry;

  // Write-backs fall between slots, so they never meet a read of the same cycle.
  always_comb begin
    floor_en    = init_active | item_read | (access_grant & ~request_limit) | writeback_valid;
    floor_we    = init_active | writeback_valid | (access_grant & request_write);
    floor_addr  = {item.lane, item.bin};
    floor_wdata = request_wdata;
    if (init_active) begin
      floor_addr  = init_addr;
      floor_wdata = '0;
    end else if (writeback_valid) begin
      floor_addr  = writeback_addr;
      floor_wdata = writeback_entry;
    end else if (access_grant) begin
      floor_addr = request_index;
    end
  end

  skt_ram_2048x39 u_floor_ram (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (floor_en),
    .we    (floor_we),
    .addr  (floor_addr),
    .wdata (floor_wdata),
    .rdata (floor_rdata)
  );

  // Limit memory port
  logic         limit_en;
  logic         limit_we;
  logic [7:0]   limit_addr;
  logic [127:0] limit_wdata;
  logic [127:0] limit_rdata;

  always_comb begin
    limit_en    = (init_active & init_limits & ~|init_addr[10:8]) | item_read | (access_grant & request_limit)
                | limit_write_valid;
    limit_we    = (init_active & init_limits) | limit_write_valid;
    limit_addr  = item.bin;
    limit_wdata = limit_write_word;
    if (init_active && init_limits) begin
      limit_addr  = init_addr[7:0];
      limit_wdata = '1;
    end else if (limit_write_valid || access_grant) begin
      limit_addr = request_index[7:0];
    end
  end

  skt_ram_256x128 u_limit_ram (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (limit_en),
    .we    (limit_we),
    .addr  (limit_addr),
    .wdata (limit_wdata),
    .rdata (limit_rdata)
  );

  // Access result and limit merge
  logic [2:0]   acc_lane;
  logic [127:0] limit_merged;

  assign acc_lane = request_index[10:8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      limit_merged[16*lane +: 16] = (acc_lane == 3'(lane)) ? request_wdata[15:0] : limit_rdata[16*lane +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (acc_stage[READ_WAIT-2]) begin
      if (request_limit) begin
        acc_rdata <= 39'(limit_rdata[16*acc_lane +: 16]);
      end else begin
        acc_rdata <= floor_rdata;
      end
      limit_write_word <= limit_merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_write_valid <= 1'b0;
    end else begin
      limit_write_valid <= acc_stage[READ_WAIT-1] & request_limit & request_write;
    end
  end

  // Memory words
  logic [15:0]  limit_4;
  logic [15:0]  limit_5;
  logic [38:0]  stage_entry [READ_WAIT:DEPTH-1];

  always_ff @(posedge clk) begin
    stage_entry[READ_WAIT] <= floor_rdata;
    limit_4                <= limit_rdata[16*stage_item[READ_WAIT-1].lane +: 16];
    limit_5                <= limit_4;
    for (int s = READ_WAIT + 1; s < DEPTH; s++) begin
      stage_entry[s] <= stage_entry[s-1];
    end
  end

  // Tests
  logic         kurtosis_ok;
  logic         over_floor_raw;
  logic         over_limit;
  logic [25:0]  mean;
  logic [25:0]  floor_blend;

  skt_decision_kurtosis u_kurtosis (
    .clk         (clk),
    .s1          (item.s1),
    .s2          (item_s2),
    .count       (item.count),
    .kurt_lo     (cfg_kurt_lo),
    .kurt_hi     (cfg_kurt_hi),
    .kurtosis_ok (kurtosis_ok)
  );

  skt_decision_power u_power (
    .clk         (clk),
    .s1          (stage_item[POWER_START].s1),
    .count       (stage_item[POWER_START].count),
    .limit_read  (limit_5),
    .floor_test  (stage_entry[POWER_START+2][37:12]),
    .floor_read  (stage_entry[POWER_START+6][37:12]),
    .power_thr   (cfg_power_thr),
    .limit_shift (cfg_limit_shift),
    .floor_step  (cfg_floor_step),
    .over_floor  (over_floor_raw),
    .over_limit  (over_limit),
    .mean        (mean),
    .floor_blend (floor_blend)
  );

  // Outcome and new entry
  item_t        done;
  logic         seeded_done;
  logic [25:0]  floor_done;
  logic [11:0]  duty_done;
  logic         short_done;
  logic         partial;
  logic         over_floor;
  logic         occupied;
  logic         noise;
  logic         seeded_next;
  logic [25:0]  floor_next;
  logic [11:0]  duty_next;

  assign done = stage_item[DEPTH-1];
  assign {seeded_done, floor_done, duty_done} = stage_entry[DEPTH-1];

  // M below half of INT_LEN, judged a stage ahead
  always_ff @(posedge clk) begin
    short_done <= {stage_item[DEPTH-2].count, 1'b0} < {2'b00, cfg_int_len};
  end

  always_comb begin
    partial     = done.flush | (done.count < 11'd2) | short_done;
    over_floor  = seeded_done & over_floor_raw;
    occupied    = ~partial & (~kurtosis_ok | over_floor);
    noise       = ~partial & kurtosis_ok & ~over_floor & (|done.s1);
    seeded_next = seeded_done | noise;
    floor_next  = floor_done;
    duty_next   = duty_done;
    if (noise) begin
      floor_next = seeded_done ? floor_blend : mean;
    end
    if (occupied && !(&duty_done)) begin
      duty_next = duty_done + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      rec_valid       <= 1'b0;
    end else begin
      writeback_valid <= stage_valid[DEPTH-1] & ~done.last;
      rec_valid       <= stage_valid[DEPTH-1] & (done.last | occupied | over_limit);
    end
  end

  always_ff @(posedge clk) begin
    writeback_addr  <= {done.lane, done.bin};
    writeback_entry <= {seeded_next, floor_next, duty_next};
    rec_sweep       <= done.last;
    if (done.last) begin
      rec_beat0 <= {4'd2, done.lane, done.flush, 56'd0};
      rec_beat1 <= {done.low, 32'd0};
    end else begin
      rec_beat0 <= {4'd1, done.lane, done.bin, occupied, over_limit, partial, kurtosis_ok, over_floor,
                    done.count, duty_next, done.low[RD_PEAK_LSB +: PEAK_W], 3'd0};
      rec_beat1 <= {done.s1, floor_next, seeded_next, 2'd0};
    end
  end

  // Lane-bin reissue check
  // The floor entry is read at issue and written back DEPTH cycles later, so
  // a lane-bin issued again inside that window would read a stale entry. The
  // lanes space the readouts of one bin far wider than DEPTH.
  logic reissue;

  always_comb begin
    reissue = writeback_valid && (writeback_addr == {item.lane, item.bin});
    for (int s = 1; s < DEPTH; s++) begin
      if (stage_valid[s] && !stage_item[s].last
          && {stage_item[s].lane, stage_item[s].bin} == {item.lane, item.bin}) begin
        reissue = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && item_read) begin
      assert (!reissue) else $error("lane-bin %h issued again before its write-back", {item.lane, item.bin});
    end
  end

  assign busy = init_active | init_wait | init_drain | resting | item_valid | access_grant | (|stage_valid)
              | writeback_valid | rec_valid | acc_req | request_valid | acc_req_q | acc_active | acc_ack
              | limit_write_valid | (init_req ^ init_ack) | core_restart;

endmodule
