// ----------------------------------------------------------------------------
// skt_readout.sv : credit-counted readout queue to the top
// ----------------------------------------------------------------------------
module skt_readout
  import skt_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Slots taken and returned by the accumulators
  input  logic            reserve_a,
  input  logic            reserve_b,
  input  logic            cancel_a,
  input  logic            cancel_b,
  output logic [READOUT_SPACE_W-1:0] space,

  // Items
  input  logic            push_a,
  input  logic [RD_W-1:0] item_a,
  input  logic            push_b,
  input  logic [RD_W-1:0] item_b,
  input  logic            push_end,
  input  logic            end_flush,
  input  logic [31:0]     end_frames,

  // Readout link
  output logic            rd_valid,
  input  logic            rd_ready,
  output logic            rd_last,
  output logic [RD_W-1:0] rd_data,
  output logic            busy
);

  localparam int CAPACITY = READOUT_DEPTH + 1;
  localparam int SPACE_W  = READOUT_SPACE_W;
  localparam int INDEX_W  = $clog2(READOUT_DEPTH);
  localparam int LEVEL_W  = $clog2(READOUT_DEPTH + 1);

  logic [RD_W:0]          entry [READOUT_DEPTH];
  logic [INDEX_W-1:0]     head;
  logic [INDEX_W-1:0]     tail;
  logic [LEVEL_W-1:0]     count;
  logic [RD_W:0]          end_item;
  logic [RD_W:0]          first_item;
  logic [1:0]             arrivals;
  logic                   load;
  logic                   taken;

  // Queue index moved on by 0 to 2 entries, wrapping at the depth
  function automatic logic [INDEX_W-1:0] advance(input logic [INDEX_W-1:0] index,
                                                 input logic [1:0]         step);
    logic [INDEX_W:0] next;
    next = {1'b0, index} + (INDEX_W + 1)'(step);
    if (next >= (INDEX_W + 1)'(READOUT_DEPTH)) begin
      next = next - (INDEX_W + 1)'(READOUT_DEPTH);
    end
    return next[INDEX_W-1:0];
  endfunction

  // ==========================================================================
  // Incoming items, at most two per cycle
  // ==========================================================================
  assign end_item = {1'b1, end_flush, {(RD_W - 33){1'b0}}, end_frames};

  always_comb begin
    if (push_a) begin
      first_item = {1'b0, item_a};
    end else if (push_b) begin
      first_item = {1'b0, item_b};
    end else begin
      first_item = end_item;
    end
  end

  assign arrivals = 2'(push_a) + 2'(push_b) + 2'(push_end);

  always_ff @(posedge clk) begin
    if (arrivals != '0) begin
      entry[tail] <= first_item;
    end
    if (push_a & push_b) begin
      entry[advance(tail, 2'd1)] <= {1'b0, item_b};
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  // rd_ready is registered at the port, so an item taken by the top leaves
  // the register at the edge after the top's ready pulse.
  logic            ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= rd_ready;
    end
  end

  assign taken = rd_valid & ready_q;
  assign load  = (~rd_valid | ready_q) & (count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head     <= '0;
      tail     <= '0;
      count    <= '0;
      rd_valid <= 1'b0;
    end else begin
      head     <= advance(head, 2'(load));
      tail     <= advance(tail, arrivals);
      count    <= count + LEVEL_W'(arrivals) - LEVEL_W'(load);
      rd_valid <= load | (rd_valid & ~ready_q);
    end
  end

  // An index past the depth, which only a start without reset can hold,
  // reads an entry from the start again, so that every index has a defined
  // item and the netlist's select agrees with the RTL's.
  logic [RD_W:0]          by_index [2**INDEX_W];

  always_comb begin
    for (int i = 0; i < 2**INDEX_W; i++) begin
      by_index[i] = entry[i % READOUT_DEPTH];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {rd_last, rd_data} <= by_index[head];
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= SPACE_W'(CAPACITY);
    end else begin
      space <= space + SPACE_W'(cancel_a) + SPACE_W'(cancel_b) + SPACE_W'(taken)
                     - SPACE_W'(reserve_a) - SPACE_W'(reserve_b) - SPACE_W'(push_end);
    end
  end

  assign busy = rd_valid | (count != '0);

  // ==========================================================================
  // Checks
  // ==========================================================================
  end_item_alone : assert property (@(posedge clk)
    !rst_n || !push_end || !(push_a | push_b));

  credit_in_range : assert property (@(posedge clk)
    !rst_n || space <= SPACE_W'(CAPACITY));

  buffer_in_range : assert property (@(posedge clk)
    !rst_n || count <= LEVEL_W'(READOUT_DEPTH));

endmodule
