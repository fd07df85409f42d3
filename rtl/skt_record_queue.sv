// ----------------------------------------------------------------------------
// skt_record_queue.sv : record queue to the AXI4-Stream port
// ----------------------------------------------------------------------------
module skt_record_queue (
  input  logic        clk,
  input  logic        rst_n,

  // Records from the decision pipeline
  input  logic        push,
  input  logic        push_sweep,
  input  logic [63:0] push_beat0,
  input  logic [63:0] push_beat1,

  // AXI4-Stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  // Event counts for the register file
  output logic [3:0]  drop_count,
  output logic [3:0]  sweep_count
);

  localparam int RECORDS     = 256;
  localparam int STAGE_DEPTH = 4;
  localparam int READ_WAIT   = 4;

  // Occupancy
  logic [8:0]   total;
  logic [8:0]   total_next;
  logic         full;
  logic         accept;
  logic         record_out;

  assign accept = push & ~full;

  // A record is counted out one cycle after its last beat leaves for the
  // stream slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_out <= 1'b0;
    end else begin
      record_out <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end
  end

  always_comb begin
    total_next = total;
    if (accept && !record_out) begin
      total_next = total + 9'd1;
    end else if (!accept && record_out) begin
      total_next = total - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= '0;
      full  <= 1'b0;
    end else begin
      total <= total_next;
      full  <= total_next == 9'(RECORDS);
    end
  end

  // Sweep numbers and dropped records
  logic [15:0]  sweep_number [8];
  logic [15:0]  dropped_since;
  logic [2:0]   push_lane;
  logic [63:0]  record_beat0;

  assign push_lane = push_beat0[59:57];

  always_comb begin
    record_beat0 = push_beat0;
    if (push_sweep) begin
      record_beat0[55:40] = sweep_number[push_lane];
      record_beat0[39:24] = dropped_since;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 8; n++) begin
        sweep_number[n] <= '0;
      end
      dropped_since <= '0;
      drop_count    <= '0;
      sweep_count   <= '0;
    end else if (push) begin
      if (push_sweep) begin
        sweep_number[push_lane] <= sweep_number[push_lane] + 16'd1;
      end
      if (!full) begin
        if (push_sweep) begin
          dropped_since <= '0;
          sweep_count   <= sweep_count + 4'd1;
        end
      end else begin
        drop_count <= drop_count + 4'd1;
        if (!(&dropped_since)) begin
          dropped_since <= dropped_since + 16'd1;
        end
      end
    end
  end

  // Record memories
  // Writes take the port whenever a record arrives, reads use the cycles
  // between, because records arrive at most every second cycle.
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   stored;
  logic         stored_any;
  logic         read_issue;
  logic [READ_WAIT-2:0] read_stage;
  logic [2:0]   staged;
  logic [2:0]   credit;
  logic [2:0]   credit_next;
  logic         credit_any;
  logic         stage_pop;
  logic         ram_en;
  logic [7:0]   ram_addr;
  logic [63:0]  ram_rdata0;
  logic [63:0]  ram_rdata1;

  assign read_issue = ~push & stored_any & credit_any;

  // Staging credits
  // One credit per free staging entry, taken when the read is issued.
  always_comb begin
    credit_next = credit;
    if (read_issue && !stage_pop) begin
      credit_next = credit - 3'd1;
    end else if (!read_issue && stage_pop) begin
      credit_next = credit + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit     <= 3'(STAGE_DEPTH);
      credit_any <= 1'b1;
    end else begin
      credit     <= credit_next;
      credit_any <= credit_next != 3'd0;
    end
  end
  assign ram_en     = accept | read_issue;
  assign ram_addr   = accept ? write_pointer : read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      stored_any    <= 1'b0;
      read_stage    <= '0;
    end else begin
      read_stage <= {read_stage[READ_WAIT-3:0], read_issue};
      if (accept) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (accept) begin
        stored     <= stored + 9'd1;
        stored_any <= 1'b1;
      end else if (read_issue) begin
        stored     <= stored - 9'd1;
        stored_any <= stored != 9'd1;
      end
    end
  end

  skt_ram_256x64 u_beat0_ram (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (ram_en),
    .we    (accept),
    .addr  (ram_addr),
    .wdata (record_beat0),
    .rdata (ram_rdata0)
  );

  skt_ram_256x64 u_beat1_ram (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (ram_en),
    .we    (accept),
    .addr  (ram_addr),
    .wdata (push_beat1),
    .rdata (ram_rdata1)
  );

  // Staging buffer
  logic [127:0] stage_record [STAGE_DEPTH];
  logic [1:0]   stage_write;
  logic [1:0]   stage_read;
  logic         stage_push;

  assign stage_push = read_stage[READ_WAIT-2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write <= '0;
      stage_read  <= '0;
      staged      <= '0;
    end else begin
      if (stage_push) begin
        stage_write <= stage_write + 2'd1;
      end
      if (stage_pop) begin
        stage_read <= stage_read + 2'd1;
      end
      if (stage_push && !stage_pop) begin
        staged <= staged + 3'd1;
      end else if (!stage_push && stage_pop) begin
        staged <= staged - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_push) begin
      stage_record[stage_write] <= {ram_rdata1, ram_rdata0};
    end
  end

  // Beat stage
  logic         beat_valid;
  logic         beat_last;
  logic [63:0]  beat_data;
  logic         beat_ready;
  logic         advance;
  logic         second_pending;
  logic [63:0]  second_beat;

  assign advance   = ~beat_valid | beat_ready;
  assign stage_pop = advance & ~second_pending & (staged != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid     <= 1'b0;
      beat_last      <= 1'b0;
      second_pending <= 1'b0;
    end else if (advance) begin
      if (second_pending) begin
        beat_valid     <= 1'b1;
        beat_last      <= 1'b1;
        second_pending <= 1'b0;
      end else if (staged != 3'd0) begin
        beat_valid     <= 1'b1;
        beat_last      <= 1'b0;
        second_pending <= 1'b1;
      end else begin
        beat_valid <= 1'b0;
        beat_last  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (second_pending) begin
        beat_data <= second_beat;
      end else begin
        beat_data   <= stage_record[stage_read][63:0];
        second_beat <= stage_record[stage_read][127:64];
      end
    end
  end

  // Stream output
  // The beat stage drives the stream slice, whose ready is a flop.
  assign beat_ready    = m_axis_tready;
  assign m_axis_tvalid = beat_valid;
  assign m_axis_tlast  = beat_last;
  assign m_axis_tdata  = beat_data;

endmodule
