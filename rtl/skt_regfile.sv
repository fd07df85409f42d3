// ----------------------------------------------------------------------------
// skt_regfile.sv : AXI4-Lite register file
// ----------------------------------------------------------------------------
module skt_regfile (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        test_mode,

  // AXI4-Lite slave
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  // No register holds more than 27 written bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axil_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // Configuration
  output logic [7:0]  lane_enable,
  output logic [9:0]  int_len,
  output logic [4:0]  power_shift,
  output logic [15:0] kurt_lo,
  output logic [15:0] kurt_hi,
  output logic [15:0] power_thr,
  output logic [3:0]  limit_shift,
  output logic [3:0]  floor_step,

  // Window writes
  output logic [7:0]  win_req,
  output logic [7:0]  win_addr,
  output logic [15:0] win_data,
  input  logic [7:0]  win_ack,

  // Floor and limit memory access
  output logic        acc_req,
  output logic        acc_write,
  output logic        acc_limit,
  output logic [10:0] acc_index,
  output logic [38:0] acc_wdata,
  input  logic        acc_ack,
  input  logic [38:0] acc_rdata,

  // Floor re-initialization and core reset notice
  output logic        init_req,
  input  logic        init_ack,
  input  logic        core_restart,
  output logic        restart_seen,

  // Status
  input  logic        init_done,
  input  logic [31:0] lane_frames [8],
  input  logic [7:0]  lane_dropped [8],
  input  logic [1:0]  lane_lost [8],
  input  logic [7:0]  lane_parked,
  input  logic [3:0]  drop_count,
  input  logic [3:0]  sweep_count
);

  localparam logic [31:0] BLOCK_ID = 32'h534B_5401;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // Reset values of the configuration registers
  localparam logic [9:0]  INT_LEN_RESET     = 10'd64;
  localparam logic [4:0]  POWER_SHIFT_RESET = 5'd16;
  localparam logic [15:0] KURT_LO_RESET     = 16'h170A;
  localparam logic [15:0] KURT_HI_RESET     = 16'hB000;
  localparam logic [15:0] POWER_THR_RESET   = 16'h2000;
  localparam logic [3:0]  LIMIT_SHIFT_RESET = 4'd8;
  localparam logic [3:0]  FLOOR_STEP_RESET  = 4'd6;

  typedef enum logic [3:0] {
    IDLE,
    WRITE_DECODE,
    READ_DECODE,
    MEM_START,
    MEM_WAIT,
    WIN_TOGGLE,
    WIN_WAIT,
    FLOOR_INIT,
    WRITE_RESP,
    READ_WORD,
    READ_RESP
  } state_t;

  logic rst_n;

  skt_reset_sync u_reset_sync (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // Handshake outputs
  // Held low while the reset synchronizer's output is low: axi_clk is stopped
  // during a core reset, so these flops can keep power-up values until its
  // first edge.
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        irq_q;
  logic        restart_seen_q;

  assign s_axil_awready = awready_q & rst_n;
  assign s_axil_wready  = wready_q & rst_n;
  assign s_axil_arready = arready_q & rst_n;
  assign s_axil_bvalid  = bvalid_q & rst_n;
  assign s_axil_rvalid  = rvalid_q & rst_n;
  assign irq            = irq_q & rst_n;

  assign restart_seen = restart_seen_q & rst_n;

  // Outputs to the core
  // axi_clk is stopped during a core reset, so after power-up the registers
  // keep their power-up values until axi_rst_n reaches them at an axi_clk
  // edge after the release. The core's reset notice stays high until this
  // register file, out of its own reset, has answered it. While it is high
  // the core is shown the reset values, with no lane enabled and no request.
  logic [7:0]  lane_enable_q;
  logic [9:0]  int_len_q;
  logic [4:0]  power_shift_q;
  logic [15:0] kurt_lo_q;
  logic [15:0] kurt_hi_q;
  logic [15:0] power_thr_q;
  logic [3:0]  limit_shift_q;
  logic [3:0]  floor_step_q;
  logic [7:0]  win_req_q;
  logic        acc_req_q;
  logic        init_req_q;

  assign lane_enable = core_restart ? '0                : lane_enable_q;
  assign int_len     = core_restart ? INT_LEN_RESET     : int_len_q;
  assign power_shift = core_restart ? POWER_SHIFT_RESET : power_shift_q;
  assign kurt_lo     = core_restart ? KURT_LO_RESET     : kurt_lo_q;
  assign kurt_hi     = core_restart ? KURT_HI_RESET     : kurt_hi_q;
  assign power_thr   = core_restart ? POWER_THR_RESET   : power_thr_q;
  assign limit_shift = core_restart ? LIMIT_SHIFT_RESET : limit_shift_q;
  assign floor_step  = core_restart ? FLOOR_STEP_RESET  : floor_step_q;
  assign win_req     = core_restart ? win_ack           : win_req_q;
  assign acc_req     = acc_req_q & ~core_restart;
  assign init_req    = init_req_q & ~core_restart;

  // Address decode
  logic [15:0] addr;
  logic [26:0] wdata;
  logic [3:0]  wstrb;
  logic        aligned;
  logic        in_regs;
  logic        in_window;
  logic        in_limit;
  logic        in_floor;
  logic [4:0]  reg_index;
  logic        reg_mapped;
  logic        mapped;
  logic [2:0]  window_lane;
  logic        floor_word1;

  assign aligned     = addr[1:0] == 2'b00;
  assign in_regs     = addr[15:7] == '0;
  assign in_window   = (addr[15:12] == 4'h1) | (addr[15:12] == 4'h2);
  assign in_limit    = addr[15:13] == 3'b010;
  assign in_floor    = addr[15:14] == 2'b10;
  assign reg_index   = addr[6:2];
  assign reg_mapped  = in_regs & ((reg_index <= 5'd12) | (reg_index >= 5'd16));
  assign mapped      = aligned & (reg_mapped | in_window | in_limit | in_floor);
  assign window_lane = 3'(addr[13:10] - 4'd4);
  assign floor_word1 = addr[2];

  // Lane status stage
  // The lanes' words come from registers beside each lane, across the die,
  // so they take one more register here before any logic.
  logic [31:0] lane_frames_q [8];
  logic [7:0]  lane_dropped_q [8];
  logic [1:0]  lane_lost_q [8];
  logic [7:0]  lane_parked_q;

  always_ff @(posedge axi_clk) begin
    lane_frames_q  <= lane_frames;
    lane_dropped_q <= lane_dropped;
    lane_lost_q    <= lane_lost;
    lane_parked_q  <= lane_parked;
  end

  // Register read
  logic [31:0] status;
  logic [31:0] dropped_records;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_status;
  logic [31:0] reg_read;
  logic [7:0]  lanes_lost;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      lanes_lost[n] = |lane_dropped_q[n];
    end
  end

  assign status = {8'd0, lanes_lost, lane_parked_q, 7'd0, init_done};

  always_comb begin
    reg_read = '0;
    case (reg_index)
      5'd0:    reg_read = BLOCK_ID;
      5'd1:    reg_read = 32'(lane_enable_q);
      5'd2:    reg_read = 32'(int_len_q);
      5'd3:    reg_read = 32'(power_shift_q);
      5'd4:    reg_read = 32'(kurt_lo_q);
      5'd5:    reg_read = 32'(kurt_hi_q);
      5'd6:    reg_read = 32'(power_thr_q);
      5'd7:    reg_read = 32'(limit_shift_q);
      5'd8:    reg_read = 32'(floor_step_q);
      5'd9:    reg_read = status;
      5'd10:   reg_read = dropped_records;
      5'd11:   reg_read = 32'(irq_enable);
      5'd12:   reg_read = 32'(irq_status);
      default: begin
        if (reg_index[4:3] == 2'b10) begin
          reg_read = lane_frames_q[reg_index[2:0]];
        end else if (reg_index[4:3] == 2'b11) begin
          reg_read = 32'(lane_dropped_q[reg_index[2:0]]);
        end
      end
    endcase
  end

  // Event counts from the core
  // Counts are followed but not added at the notice of a core reset, because
  // the reset restarts them from zero. Events are registered once before
  // use, so that the core paths stay short. A lane's loss shows as a step of
  // its wrapping lost count, which keeps moving once LANE_DROPPED saturates,
  // or as the first step of LANE_DROPPED, whichever crosses first. Both are
  // taken only while LANE_DROPPED is nonzero, so the return to zero at a
  // lane or core reset raises nothing.
  logic [3:0]  drop_seen;
  logic [3:0]  sweep_seen;
  logic [7:0]  lane_dropped_seen [8];
  logic [1:0]  lane_lost_seen [8];
  logic [3:0]  drop_new;
  logic        lost_event;
  logic [2:0]  irq_events;
  logic [32:0] dropped_sum;

  always_comb begin
    lost_event = 1'b0;
    for (int n = 0; n < 8; n++) begin
      if (lanes_lost[n] && ((lane_dropped_q[n] != lane_dropped_seen[n])
                            || (lane_lost_q[n] != lane_lost_seen[n]))) begin
        lost_event = 1'b1;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    drop_seen  <= drop_count;
    sweep_seen <= sweep_count;
    for (int n = 0; n < 8; n++) begin
      lane_dropped_seen[n] <= lane_dropped_q[n];
      lane_lost_seen[n]    <= lane_lost_q[n];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      drop_new   <= '0;
      irq_events <= '0;
    end else begin
      drop_new   <= core_restart ? 4'd0 : drop_count - drop_seen;
      irq_events <= {~core_restart & (sweep_count != sweep_seen), lost_event,
                     ~core_restart & (drop_count != drop_seen)};
    end
  end

  assign dropped_sum = {1'b0, dropped_records} + 33'(drop_new);

  // Transaction control
  // A transfer to the core keeps its fields from issue until the core side
  // acknowledges its request. An axi_rst_n does not cut a transfer once
  // requested: the core side completes it, and no transaction is accepted
  // until the acknowledge has returned. A core reset does cut it, and the
  // transfer is failed while the notice of that reset is high; no request
  // is made meanwhile. The window requests then take the acknowledges, which
  // the lanes have cleared, so that no stale request reaches a lane.
  state_t      state;
  logic [11:0] duty_staging;
  logic [11:0] snapshot_duty;
  logic [2:0]  win_lane;
  logic        reg_write;
  logic        transfer_open;

  assign reg_write     = (state == WRITE_DECODE) & mapped & (wstrb == 4'hF) & in_regs;
  assign transfer_open = acc_req_q | (win_req_q != win_ack);

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      awready_q      <= 1'b0;
      wready_q       <= 1'b0;
      arready_q      <= 1'b0;
      bvalid_q       <= 1'b0;
      s_axil_bresp   <= OKAY;
      rvalid_q       <= 1'b0;
      s_axil_rresp   <= OKAY;
      s_axil_rdata   <= '0;
      init_req_q     <= 1'b0;
      restart_seen_q <= 1'b0;
      duty_staging   <= '0;
      snapshot_duty  <= '0;
      addr           <= '0;
      wdata          <= '0;
      wstrb          <= '0;
      if (core_restart || acc_ack || !acc_req_q) begin
        acc_req_q <= 1'b0;
        acc_write <= 1'b0;
        acc_limit <= 1'b0;
        acc_index <= '0;
        acc_wdata <= '0;
      end
      if (core_restart || win_req_q == win_ack) begin
        win_req_q <= win_ack;
        win_addr <= '0;
        win_data <= '0;
        win_lane <= '0;
      end
    end else begin
      restart_seen_q <= core_restart & ~restart_seen_q;
      if (core_restart || acc_ack) begin
        acc_req_q <= 1'b0;
      end
      if (core_restart) begin
        win_req_q <= win_ack;
      end

      case (state)
        IDLE: begin
          if (!transfer_open && s_axil_awvalid && s_axil_wvalid) begin
            awready_q      <= 1'b1;
            wready_q       <= 1'b1;
            addr           <= s_axil_awaddr;
            wdata          <= s_axil_wdata[26:0];
            wstrb          <= s_axil_wstrb;
            state          <= WRITE_DECODE;
          end else if (!transfer_open && s_axil_arvalid) begin
            arready_q      <= 1'b1;
            addr           <= s_axil_araddr;
            state          <= READ_DECODE;
          end
        end

        WRITE_DECODE: begin
          awready_q      <= 1'b0;
          wready_q       <= 1'b0;
          s_axil_bresp   <= OKAY;
          state          <= WRITE_RESP;
          if (!mapped || wstrb != 4'hF) begin
            s_axil_bresp <= SLVERR;
          end else if (in_window) begin
            if (lane_enable_q[window_lane]) begin
              s_axil_bresp <= SLVERR;
            end else begin
              win_addr <= addr[9:2];
              win_data <= wdata[15:0];
              win_lane <= window_lane;
              state    <= WIN_TOGGLE;
            end
          end else if (in_limit) begin
            acc_write <= 1'b1;
            acc_limit <= 1'b1;
            acc_index <= addr[12:2];
            acc_wdata <= 39'(wdata[15:0]);
            state     <= MEM_START;
          end else if (in_floor) begin
            if (floor_word1) begin
              duty_staging <= wdata[11:0];
            end else begin
              acc_write <= 1'b1;
              acc_limit <= 1'b0;
              acc_index <= addr[13:3];
              acc_wdata <= {wdata[26:0], duty_staging};
              state     <= MEM_START;
            end
          end else if (reg_index == 5'd3) begin
            state <= FLOOR_INIT;
          end
        end

        READ_DECODE: begin
          arready_q      <= 1'b0;
          s_axil_rresp   <= OKAY;
          s_axil_rdata   <= '0;
          state          <= READ_WORD;
          if (mapped && in_limit) begin
            acc_write <= 1'b0;
            acc_limit <= 1'b1;
            acc_index <= addr[12:2];
            state     <= MEM_START;
          end else if (mapped && in_floor && !floor_word1) begin
            acc_write <= 1'b0;
            acc_limit <= 1'b0;
            acc_index <= addr[13:3];
            state     <= MEM_START;
          end
        end

        READ_WORD: begin
          state <= READ_RESP;
          if (!mapped) begin
            s_axil_rresp <= SLVERR;
          end else if (in_floor) begin
            s_axil_rdata <= 32'(snapshot_duty);
          end else if (in_regs) begin
            s_axil_rdata <= reg_read;
          end
        end

        MEM_START: begin
          if (!core_restart && !acc_ack) begin
            acc_req_q <= 1'b1;
            state     <= MEM_WAIT;
          end
        end

        MEM_WAIT: begin
          if (core_restart) begin
            if (acc_write) begin
              s_axil_bresp <= SLVERR;
              state        <= WRITE_RESP;
            end else begin
              s_axil_rresp <= SLVERR;
              state        <= READ_RESP;
            end
          end else if (acc_ack) begin
            if (acc_write) begin
              state <= WRITE_RESP;
            end else begin
              if (acc_limit) begin
                s_axil_rdata <= 32'(acc_rdata[15:0]);
              end else begin
                snapshot_duty <= acc_rdata[11:0];
                s_axil_rdata  <= 32'(acc_rdata[38:12]);
              end
              state <= READ_RESP;
            end
          end
        end

        WIN_TOGGLE: begin
          if (!core_restart) begin
            win_req_q[win_lane] <= ~win_req_q[win_lane];
            state               <= WIN_WAIT;
          end
        end

        WIN_WAIT: begin
          if (core_restart) begin
            s_axil_bresp <= SLVERR;
            state        <= WRITE_RESP;
          end else if (win_ack[win_lane] == win_req_q[win_lane]) begin
            state <= WRITE_RESP;
          end
        end

        // The write is answered once the core has taken the request
        FLOOR_INIT: begin
          if (!init_req_q && !init_ack) begin
            init_req_q <= 1'b1;
          end else if (init_req_q && init_ack) begin
            init_req_q <= 1'b0;
            state      <= WRITE_RESP;
          end
        end

        WRITE_RESP: begin
          if (!bvalid_q) begin
            bvalid_q <= 1'b1;
          end else if (s_axil_bready) begin
            bvalid_q      <= 1'b0;
            state         <= IDLE;
          end
        end

        READ_RESP: begin
          if (!rvalid_q) begin
            rvalid_q <= 1'b1;
          end else if (s_axil_rready) begin
            rvalid_q      <= 1'b0;
            state         <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Registers
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      lane_enable_q     <= '0;
      int_len_q         <= INT_LEN_RESET;
      power_shift_q     <= POWER_SHIFT_RESET;
      kurt_lo_q         <= KURT_LO_RESET;
      kurt_hi_q         <= KURT_HI_RESET;
      power_thr_q       <= POWER_THR_RESET;
      limit_shift_q     <= LIMIT_SHIFT_RESET;
      floor_step_q      <= FLOOR_STEP_RESET;
      dropped_records   <= '0;
      irq_enable        <= '0;
      irq_status        <= '0;
      irq_q             <= 1'b0;
    end else begin
      if (reg_write && reg_index == 5'd10) begin
        dropped_records <= 32'(drop_new);
      end else if (dropped_sum[32]) begin
        dropped_records <= '1;
      end else begin
        dropped_records <= dropped_sum[31:0];
      end

      if (reg_write && reg_index == 5'd12) begin
        irq_status <= (irq_status & ~wdata[2:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end

      if (reg_write) begin
        case (reg_index)
          5'd1:  lane_enable_q <= wdata[7:0];
          5'd2:  int_len_q     <= (wdata[9:0] < 10'd2) ? 10'd2 : wdata[9:0];
          5'd3:  power_shift_q <= wdata[4:0];
          5'd4:  kurt_lo_q     <= wdata[15:0];
          5'd5:  kurt_hi_q     <= wdata[15:0];
          5'd6:  power_thr_q   <= wdata[15:0];
          5'd7:  limit_shift_q <= wdata[3:0];
          5'd8:  floor_step_q  <= wdata[3:0];
          5'd11: irq_enable    <= wdata[2:0];
          default: ;
        endcase
      end

      irq_q <= |(irq_status & irq_enable);
    end
  end

endmodule
