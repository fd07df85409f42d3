// ----------------------------------------------------------------------------
// skt_arbiter.sv : round robin over the lane readout links
// ----------------------------------------------------------------------------
module skt_arbiter (
  input  logic         clk,
  input  logic         rst_n,

  // Readout links, each through its copy beside the lane
  input  logic [7:0]   rd_valid,
  input  logic [7:0]   rd_last,
  input  logic [131:0] rd_data [8],
  output logic [7:0]   rd_ready,

  // Decision slots
  input  logic         hold,
  input  logic         access_wait,
  input  logic         access_floor,
  input  logic [10:0]  access_index,
  output logic         access_grant,
  output logic         item_valid,
  output logic [2:0]   item_lane,
  output logic         item_last,
  output logic [131:0] item_data,

  output logic         busy
);

  localparam int SLOT_SPACING = 17;

  // Link capture
  // The links arrive through a copy beside each lane, one edge behind the
  // lane's port, and the captured rd_valid is one more edge late. The lane
  // removes an item two edges after the ready pulse (a register beside the
  // lane and one at its port), so a lane is asked again only after a sample
  // taken past that removal, six edges after the pulse at the soonest.
  logic [7:0]   valid_seen;
  logic [7:0]   ready_wait;
  logic [7:0]   ready_wait_2;
  logic [7:0]   ready_wait_3;
  logic [7:0]   ready_wait_4;
  logic [7:0]   held;
  logic [7:0]   held_last;
  logic [131:0] held_data [8];
  logic [7:0]   take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_seen   <= '0;
      rd_ready     <= '0;
      ready_wait   <= '0;
      ready_wait_2 <= '0;
      ready_wait_3 <= '0;
      ready_wait_4 <= '0;
      held         <= '0;
    end else begin
      valid_seen   <= rd_valid;
      ready_wait   <= rd_ready;
      ready_wait_2 <= ready_wait;
      ready_wait_3 <= ready_wait_2;
      ready_wait_4 <= ready_wait_3;
      rd_ready     <= valid_seen & ~rd_ready & ~ready_wait & ~ready_wait_2 & ~ready_wait_3 & ~ready_wait_4 & ~held;
      held         <= (held & ~take) | (rd_valid & rd_ready);
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_link
    always_ff @(posedge clk) begin
      if (rd_ready[n]) begin
        held_last[n] <= rd_last[n];
        held_data[n] <= rd_data[n];
      end
    end
  end

  // Slot timing and spacing of given-up slots
  logic         slot;
  logic [4:0]   slots_since;
  logic         spacing_ok;
  logic         contested;
  logic         give_up;
  logic [2:0]   pick;
  logic         pick_found;

  assign contested  = pick_found & ~hold;
  assign spacing_ok = slots_since >= 5'(SLOT_SPACING - 1);
  assign give_up    = slot & access_wait & (~contested | spacing_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot        <= 1'b0;
      slots_since <= 5'(SLOT_SPACING - 1);
    end else begin
      slot <= ~slot;
      if (slot) begin
        if (give_up && contested) begin
          slots_since <= '0;
        end else if (!spacing_ok) begin
          slots_since <= slots_since + 5'd1;
        end
      end
    end
  end

  // Lane-bins held back for a floor access
  // An item that matches a waiting floor access stays in its buffer until
  // the access is done, so that the access never waits for its write-back.
  // A new item becomes eligible one cycle after its capture, once its match
  // has been registered.
  logic [7:0]   settled;
  logic [7:0]   blocked;
  logic [7:0]   eligible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= '0;
      blocked <= '0;
    end else begin
      settled <= held & ~take;
      for (int n = 0; n < 8; n++) begin
        blocked[n] <= access_floor && !held_last[n] && (access_index == {3'(n), held_data[n][130:123]});
      end
    end
  end

  assign eligible = held & settled & ~blocked;

  // Round robin pick
  // The pick is made in the cycle between slots and registered, because the
  // held flags lose a bit only at a slot.
  logic [2:0]   pointer;
  logic [2:0]   pick_next;
  logic         found_next;

  always_comb begin
    pick_next  = pointer;
    found_next = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (!found_next && eligible[3'(pointer + 3'(k))]) begin
        pick_next  = 3'(pointer + 3'(k));
        found_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick       <= '0;
      pick_found <= 1'b0;
    end else begin
      pick       <= pick_next;
      pick_found <= found_next;
    end
  end

  always_comb begin
    take = '0;
    if (slot && contested && !give_up) begin
      take[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer      <= '0;
      item_valid   <= 1'b0;
      access_grant <= 1'b0;
    end else begin
      item_valid   <= |take;
      access_grant <= give_up;
      if (|take) begin
        pointer <= pick + 3'd1;
      end
    end
  end

  // Relay copies of the held items
  // The buffers sit beside their lanes, up to half the die from the select,
  // so each item is copied once more on its way. The copy is complete one
  // cycle after capture, a cycle before the item can first be picked, so
  // slot timing is unchanged.
  logic [7:0]   relay_last;
  logic [131:0] relay_data [8];

  always_ff @(posedge clk) begin
    relay_last <= held_last;
    relay_data <= held_data;
  end

  always_ff @(posedge clk) begin
    if (rst_n && |take) begin
      assert (relay_last[pick] == held_last[pick] && relay_data[pick] == held_data[pick])
        else $error("relay copy of lane %0d taken before it settled", pick);
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      item_lane <= pick;
      item_last <= relay_last[pick];
      item_data <= relay_data[pick];
    end
  end

  assign busy = |valid_seen | |rd_ready | |ready_wait | |ready_wait_2 | |ready_wait_3 | |ready_wait_4 | |held | item_valid | access_grant;

endmodule
