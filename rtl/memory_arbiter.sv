// ============================================================================
// memory_arbiter.sv : macro access order and input port readies
// ============================================================================

module memory_arbiter #(
  parameter int NODE_SLOT_WIDTH = 9
) (
  input  logic                       core_clk,
  input  logic                       core_reset,
  input  logic                       region_reset,
  input  logic                       scan_en,
  input  logic                       hold_root,
  input  logic                       hold,
  input  logic                       request_enable,

  input  logic                       request_valid,
  output logic                       request_ready,
  input  logic                       node_fill_valid,
  output logic                       node_fill_ready,
  input  logic                       node_fill_last,
  input  logic [NODE_SLOT_WIDTH-1:0] node_fill_slot,
  input  logic                       ray_load_valid,
  output logic                       ray_load_ready,

  input  logic                       head_valid,
  input  logic [NODE_SLOT_WIDTH-1:0] head_node,
  input  logic                       second_valid,
  input  logic [NODE_SLOT_WIDTH-1:0] second_node,
  input  logic [NODE_SLOT_WIDTH-1:0] fill_slot,
  input  logic                       fill_staged,
  input  logic                       fill_complete,

  output logic                       request_accept,
  output logic                       fill_accept,
  output logic                       ray_accept,
  output logic                       read_issue,
  output logic                       fill_issue,
  output logic                       ray_issue
);

  function automatic logic same_bank(
    input logic [NODE_SLOT_WIDTH-1:0] left,
    input logic [NODE_SLOT_WIDTH-1:0] right
  );
    same_bank = (left >> 8) == (right >> 8);
  endfunction

  logic                       request_ready_q;
  logic                       node_fill_ready_q;
  logic                       ray_load_ready_q;
  logic                       fill_pending;
  logic                       fill_waiting;
  logic                       ray_pending;
  logic [1:0]                 fill_ahead;
  logic [1:0]                 ray_ahead;

  logic                       advance;
  logic                       fill_write_accept;
  logic                       ray_turn;
  logic                       fill_turn;
  logic                       read_turn;
  logic [1:0]                 remaining;
  logic [NODE_SLOT_WIDTH-1:0] first_remaining_node;
  logic [1:0]                 fill_ahead_kept;
  logic [1:0]                 ray_ahead_kept;
  logic                       fill_kept;
  logic                       ray_kept;
  logic                       new_fill_free;
  logic                       kept_fill_free;
  logic                       new_ray_free;
  logic                       kept_ray_free;
  logic                       second_valid_next;
  logic                       order_clk;

  // Port handshakes
  // The readies leave their registers directly because their output budgets
  // leave no room for a gate. The registers take core_reset in their next
  // state, so each ready falls at the edge after it asserts, the edge at
  // which the region reset copies assert. A transfer taken at that edge is
  // lost in the region reset that follows.
  assign request_ready     = request_ready_q;
  assign node_fill_ready   = node_fill_ready_q;
  assign ray_load_ready    = ray_load_ready_q;

  assign request_accept    = request_valid & request_ready;
  assign fill_accept       = node_fill_valid & node_fill_ready;
  assign ray_accept        = ray_load_valid & ray_load_ready;
  assign fill_write_accept = fill_accept & node_fill_last;

  // Turn of each access
  // A pending write counts the queued requests accepted before it (its
  // ahead count). Requests accepted in the same cycle as a write are not
  // counted, so the write reaches the macros first.
  assign advance   = ~hold & ~region_reset;

  // A last beat accepted with no beat 0 staged sets fill_pending like any
  // other and is cancelled here by the registered fill_complete. The gate
  // sits on the register side to keep it off the fill pins' paths.
  assign fill_waiting = fill_pending & fill_complete;

  assign ray_turn  = ray_pending & (ray_ahead == 2'd0);

  assign fill_turn = fill_waiting
                   & ~((fill_ahead != 2'd0) & head_valid & same_bank(head_node, fill_slot))
                   & ~((fill_ahead == 2'd2) & second_valid & same_bank(second_node, fill_slot));

  assign read_turn = head_valid
                   & ~ray_turn
                   & ~(fill_waiting & (fill_ahead == 2'd0) & same_bank(head_node, fill_slot));

  assign ray_issue  = ray_turn & advance;
  assign fill_issue = fill_turn & advance;
  assign read_issue = read_turn & advance;

  // Order state after this edge
  assign remaining            = {1'b0, head_valid} + {1'b0, second_valid} - {1'b0, read_issue};
  assign first_remaining_node = read_issue ? second_node : head_node;

  assign fill_kept       = fill_waiting & ~fill_issue;
  assign ray_kept        = ray_pending & ~ray_issue;
  assign fill_ahead_kept = fill_ahead - {1'b0, read_issue & (fill_ahead != 2'd0)};
  assign ray_ahead_kept  = ray_ahead - {1'b0, read_issue & (ray_ahead != 2'd0)};

  always_ff @(posedge order_clk) begin
    if (region_reset) begin
      fill_pending <= 1'b0;
      ray_pending  <= 1'b0;
      fill_ahead   <= 2'd0;
      ray_ahead    <= 2'd0;
    end else begin
      fill_pending <= fill_write_accept | fill_kept;
      ray_pending  <= ray_accept | ray_kept;
      fill_ahead   <= fill_write_accept ? remaining : fill_ahead_kept;
      ray_ahead    <= ray_accept ? remaining : ray_ahead_kept;
    end
  end

  clock_gate u_order_gate (
    .clk         (core_clk),
    .enable      (~hold | region_reset),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  // Ready lookahead
  // A ready is registered, so it is raised only when the port register will
  // be free at the next edge: empty, or holding a write whose turn comes at
  // that edge. Both outcomes are formed from registers and the port's own
  // accept picks one last, to keep the input pins' paths short. A last beat
  // with no beat 0 staged writes nothing, so it never lowers the ready.
  assign new_fill_free  = ~(fill_staged & (remaining != 2'd0) & same_bank(first_remaining_node, node_fill_slot))
                        & ~(fill_staged & (remaining == 2'd2) & same_bank(second_node, node_fill_slot));
  assign kept_fill_free = ~fill_kept
                        | (~((fill_ahead_kept != 2'd0) & same_bank(first_remaining_node, fill_slot))
                         & ~((fill_ahead_kept == 2'd2) & same_bank(second_node, fill_slot)));

  assign new_ray_free  = remaining == 2'd0;
  assign kept_ray_free = ~ray_kept | (ray_ahead_kept == 2'd0);

  assign second_valid_next = read_issue ? (second_valid & request_accept)
                                        : (second_valid | (head_valid & request_accept));

  // Ready registers
  // These are not held, so that each ready falls at the same edge as the
  // second-level holds and rises again when they release. The region reset
  // keeps them low until the edge after the region has left reset.
  always_ff @(posedge core_clk) begin
    if (region_reset) begin
      request_ready_q   <= 1'b0;
      node_fill_ready_q <= 1'b0;
      ray_load_ready_q  <= 1'b0;
    end else begin
      request_ready_q   <= ~core_reset & ~hold_root & request_enable & ~second_valid_next;
      node_fill_ready_q <= ~core_reset & ~hold_root
                         & (fill_write_accept ? new_fill_free : kept_fill_free);
      ray_load_ready_q  <= ~core_reset & ~hold_root & (ray_accept ? new_ray_free : kept_ray_free);
    end
  end

endmodule
