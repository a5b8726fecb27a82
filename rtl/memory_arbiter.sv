// ============================================================================
// memory_arbiter.sv : macro access order and input port readies
// ============================================================================

module memory_arbiter #(
  parameter int NODE_ENTRIES    = 512,
  parameter int NODE_SLOT_WIDTH = 9
) (
  input  logic                       core_clk,
  input  logic                       core_reset,
  input  logic                       region_reset,
  input  logic                       scan_en,
  input  logic                       hold_root,
  input  logic                       hold,
  input  logic                       request_enable,

  output logic                       request_ready,
  output logic                       node_fill_ready,
  output logic                       ray_load_ready,

  input  logic                       request_captured,
  input  logic [NODE_SLOT_WIDTH-1:0] request_captured_node,
  input  logic                       head_valid,
  input  logic [NODE_SLOT_WIDTH-1:0] head_node,
  input  logic                       second_valid,
  input  logic [NODE_SLOT_WIDTH-1:0] second_node,

  input  logic                       fill_captured,
  input  logic                       fill_captured_last,
  input  logic                       fill_captured_write,
  input  logic [NODE_SLOT_WIDTH-1:0] fill_captured_slot,
  input  logic [NODE_SLOT_WIDTH-1:0] fill_slot,
  input  logic                       first_beat_present_next,

  input  logic                       ray_captured,

  input  logic                       readback_join,
  input  logic                       readback_memory,
  input  logic [9:0]                 readback_slot,
  input  logic [2:0]                 readback_slice,

  output logic                       advance,
  output logic                       read_issue,
  output logic                       fill_waiting,
  output logic                       fill_issue,
  output logic                       ray_waiting,
  output logic                       ray_issue,
  output logic                       readback_node_issue,
  output logic                       readback_ray_issue,
  output logic                       readback_zero_load,
  output logic [NODE_SLOT_WIDTH-1:0] readback_node_slot,
  output logic [2:0]                 readback_node_slice,
  output logic [7:0]                 readback_ray_slot,
  output logic                       readback_ray_upper,

  output logic                       request_counted,
  output logic                       fill_last_counted,
  output logic                       ray_counted
);

  function automatic logic same_bank(
    input logic [NODE_SLOT_WIDTH-1:0] left,
    input logic [NODE_SLOT_WIDTH-1:0] right
  );
    same_bank = (left >> 8) == (right >> 8);
  endfunction

  // ==========================================================================
  // Order state
  // ==========================================================================

  // A write or read-back that waits keeps the number of queued requests ahead
  // of it (its ahead count). The read-back also keeps whether it is ahead of
  // the waiting fill and ray writes, because it can be older or younger than
  // either. Everything in a capture register is younger than all of these,
  // and at one edge writes come first, then the read-back, then the request.
  logic                       request_ready_q;
  logic                       node_fill_ready_q;
  logic                       ray_load_ready_q;
  logic [1:0]                 fill_ahead;
  logic [1:0]                 ray_ahead;
  logic                       readback_joined;
  logic                       readback_waiting;
  logic [1:0]                 readback_ahead;
  logic                       readback_before_fill;
  logic                       readback_before_ray;

  assign request_ready   = request_ready_q;
  assign node_fill_ready = node_fill_ready_q;
  assign ray_load_ready  = ray_load_ready_q;

  assign advance = ~hold & ~region_reset;

  // Read-back select
  // Sampled from the ring domain only at the join edge, while the ring holds
  // its select copy stable.
  logic                       select_memory;
  logic [NODE_SLOT_WIDTH-1:0] select_slot;
  logic [2:0]                 select_slice;
  logic                       select_clk;

  always_ff @(posedge select_clk) begin
    select_memory <= readback_memory;
    select_slot   <= readback_slot[NODE_SLOT_WIDTH-1:0];
    select_slice  <= readback_slice;
  end

  clock_gate u_select_gate (
    .clk         (core_clk),
    .enable      (readback_join),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  logic readback_node;
  logic readback_ray;
  logic readback_zero;

  assign readback_node = ~select_memory & (select_slice <= 3'd4) & (32'(select_slot) < NODE_ENTRIES);
  assign readback_ray  = select_memory & (select_slice <= 3'd1);
  assign readback_zero = ~readback_node & ~readback_ray;

  assign readback_node_slot  = select_slot;
  assign readback_node_slice = select_slice;
  assign readback_ray_slot   = select_slot[7:0];
  assign readback_ray_upper  = select_slice[0];

  // ==========================================================================
  // Turns at this edge
  // ==========================================================================

  // Accesses that meet the read-back
  function automatic logic request_meets_readback(input logic [NODE_SLOT_WIDTH-1:0] node);
    request_meets_readback = readback_ray | (readback_node & same_bank(node, select_slot));
  endfunction

  function automatic logic fill_meets_readback(input logic [NODE_SLOT_WIDTH-1:0] slot);
    fill_meets_readback = readback_node & same_bank(slot, select_slot);
  endfunction

  logic readback_live;
  logic new_readback;
  logic head_turn;
  logic captured_request_turn;
  logic read_turn;
  logic waiting_fill_turn;
  logic captured_fill_turn;
  logic fill_turn;
  logic waiting_ray_turn;
  logic captured_ray_turn;
  logic ray_turn;
  logic waiting_readback_turn;
  logic new_readback_turn;
  logic readback_turn;

  assign readback_live = readback_waiting | (readback_joined & ~readback_zero);
  assign new_readback  = readback_joined & ~readback_zero;

  // Requests
  assign head_turn = head_valid
                   & ~(fill_waiting & (fill_ahead == 2'd0) & same_bank(head_node, fill_slot))
                   & ~(ray_waiting & (ray_ahead == 2'd0))
                   & ~(readback_waiting & (readback_ahead == 2'd0) & request_meets_readback(head_node));

  assign captured_request_turn = request_captured
                               & ~(fill_waiting & same_bank(request_captured_node, fill_slot))
                               & ~ray_waiting
                               & ~(fill_captured_write & same_bank(request_captured_node, fill_captured_slot))
                               & ~ray_captured
                               & ~(readback_live & request_meets_readback(request_captured_node));

  assign read_turn = head_valid ? head_turn : captured_request_turn;

  // Fill writes
  assign waiting_fill_turn = fill_waiting
                           & ~((fill_ahead != 2'd0) & head_valid & same_bank(head_node, fill_slot))
                           & ~((fill_ahead == 2'd2) & second_valid & same_bank(second_node, fill_slot))
                           & ~(readback_waiting & readback_before_fill & fill_meets_readback(fill_slot));

  assign captured_fill_turn = fill_captured_write
                            & ~(head_valid & same_bank(head_node, fill_captured_slot))
                            & ~(second_valid & same_bank(second_node, fill_captured_slot))
                            & ~(readback_waiting & fill_meets_readback(fill_captured_slot));

  assign fill_turn = waiting_fill_turn | captured_fill_turn;

  // Ray writes
  assign waiting_ray_turn = ray_waiting
                          & (ray_ahead == 2'd0)
                          & ~(readback_waiting & readback_before_ray & readback_ray);

  assign captured_ray_turn = ray_captured
                           & ~head_valid
                           & ~(readback_waiting & readback_ray);

  assign ray_turn = waiting_ray_turn | captured_ray_turn;

  // Read-back
  assign waiting_readback_turn = readback_waiting
                               & ~((readback_ahead != 2'd0) & head_valid & request_meets_readback(head_node))
                               & ~((readback_ahead == 2'd2) & second_valid & request_meets_readback(second_node))
                               & ~(fill_waiting & ~readback_before_fill & fill_meets_readback(fill_slot))
                               & ~(ray_waiting & ~readback_before_ray & readback_ray);

  assign new_readback_turn = new_readback
                           & ~(head_valid & request_meets_readback(head_node))
                           & ~(second_valid & request_meets_readback(second_node))
                           & ~(fill_waiting & fill_meets_readback(fill_slot))
                           & ~(ray_waiting & readback_ray)
                           & ~(fill_captured_write & fill_meets_readback(fill_captured_slot))
                           & ~(ray_captured & readback_ray);

  assign readback_turn = waiting_readback_turn | new_readback_turn;

  // Issue
  assign read_issue          = read_turn & advance;
  assign fill_issue          = fill_turn & advance;
  assign ray_issue           = ray_turn & advance;
  assign readback_node_issue = readback_turn & readback_node & advance;
  assign readback_ray_issue  = readback_turn & readback_ray & advance;
  assign readback_zero_load  = readback_joined & readback_zero & advance;

  // Events
  // A transfer is counted in the cycle after its acceptance, while its
  // capture register is fresh, and not again while a hold keeps it there.
  logic capture_fresh;

  always_ff @(posedge core_clk) begin
    capture_fresh <= ~hold;
  end

  assign request_counted   = request_captured & capture_fresh;
  assign fill_last_counted = fill_captured & fill_captured_last & capture_fresh;
  assign ray_counted       = ray_captured & capture_fresh;

  // ==========================================================================
  // Order state after this edge
  // ==========================================================================

  logic                       head_read;
  logic                       captured_read;
  logic [1:0]                 queued;
  logic [1:0]                 older_queued;
  logic                       head_valid_next;
  logic [NODE_SLOT_WIDTH-1:0] head_node_next;
  logic                       second_valid_next;
  logic [NODE_SLOT_WIDTH-1:0] second_node_next;
  logic                       fill_waiting_next;
  logic [1:0]                 fill_ahead_next;
  logic [NODE_SLOT_WIDTH-1:0] fill_slot_next;
  logic                       ray_waiting_next;
  logic [1:0]                 ray_ahead_next;
  logic                       readback_waiting_next;
  logic [1:0]                 readback_ahead_next;
  logic                       readback_before_fill_next;
  logic                       readback_before_ray_next;
  logic                       readback_kept;
  logic                       fill_moves;
  logic                       ray_moves;

  assign head_read     = read_turn & head_valid;
  assign captured_read = read_turn & ~head_valid;

  // Requests accepted before the capture register's, still queued after the
  // edge, and the queue as it will stand.
  assign older_queued = {1'b0, head_valid} + {1'b0, second_valid} - {1'b0, head_read};
  assign queued       = older_queued + {1'b0, request_captured & ~captured_read};

  always_comb begin
    if (head_read) begin
      head_valid_next   = second_valid | (request_captured & ~captured_read);
      head_node_next    = second_valid ? second_node : request_captured_node;
      second_valid_next = second_valid & request_captured;
      second_node_next  = request_captured_node;
    end else if (head_valid) begin
      head_valid_next   = 1'b1;
      head_node_next    = head_node;
      second_valid_next = second_valid | request_captured;
      second_node_next  = second_valid ? second_node : request_captured_node;
    end else begin
      head_valid_next   = request_captured & ~captured_read;
      head_node_next    = request_captured_node;
      second_valid_next = 1'b0;
      second_node_next  = request_captured_node;
    end
  end

  // Writes and read-back
  assign fill_moves    = fill_captured_write & ~captured_fill_turn;
  assign ray_moves     = ray_captured & ~captured_ray_turn;
  assign readback_kept = readback_waiting & ~waiting_readback_turn;

  assign fill_waiting_next = (fill_waiting & ~waiting_fill_turn) | fill_moves;
  assign fill_ahead_next   = fill_moves ? older_queued
                                        : fill_ahead - {1'b0, head_read & (fill_ahead != 2'd0)};
  assign fill_slot_next    = fill_moves ? fill_captured_slot : fill_slot;

  assign ray_waiting_next = (ray_waiting & ~waiting_ray_turn) | ray_moves;
  assign ray_ahead_next   = ray_moves ? older_queued
                                      : ray_ahead - {1'b0, head_read & (ray_ahead != 2'd0)};

  assign readback_waiting_next     = readback_kept | (new_readback & ~new_readback_turn);
  assign readback_ahead_next       = readback_kept ? readback_ahead - {1'b0, head_read & (readback_ahead != 2'd0)}
                                                   : older_queued;
  assign readback_before_fill_next = readback_kept & (fill_moves | readback_before_fill);
  assign readback_before_ray_next  = readback_kept & (ray_moves | readback_before_ray);

  // Order registers
  logic order_clk;

  always_ff @(posedge order_clk) begin
    if (region_reset) begin
      fill_waiting         <= 1'b0;
      ray_waiting          <= 1'b0;
      fill_ahead           <= 2'd0;
      ray_ahead            <= 2'd0;
      readback_joined      <= 1'b0;
      readback_waiting     <= 1'b0;
      readback_ahead       <= 2'd0;
      readback_before_fill <= 1'b0;
      readback_before_ray  <= 1'b0;
    end else begin
      fill_waiting         <= fill_waiting_next;
      ray_waiting          <= ray_waiting_next;
      fill_ahead           <= fill_ahead_next;
      ray_ahead            <= ray_ahead_next;
      readback_joined      <= readback_join;
      readback_waiting     <= readback_waiting_next;
      readback_ahead       <= readback_ahead_next;
      readback_before_fill <= readback_before_fill_next;
      readback_before_ray  <= readback_before_ray_next;
    end
  end

  clock_gate u_order_gate (
    .clk         (core_clk),
    .enable      (~hold | region_reset),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  // ==========================================================================
  // Readies
  // ==========================================================================

  // Each ready says whether a transfer at the next edge could be taken, so it
  // is formed from the order as it will stand after this edge. At an edge
  // that advances, the capture registers are refilled from the pins, and a
  // transfer there is assumed whenever the ready is high: an assumed fill
  // write waits for every node access ahead of it, and an assumed ray write
  // for every access of the ray store. At a held edge the order is kept, and
  // a transfer held in a capture register is counted as it stands.
  logic readback_node_next;
  logic readback_ray_next;
  logic waiting_fill_turn_next;
  logic waiting_ray_turn_next;
  logic fill_stuck;
  logic ray_stuck;
  logic request_full;

  assign readback_node_next = readback_waiting_next & readback_node;
  assign readback_ray_next  = readback_waiting_next & readback_ray;

  assign waiting_fill_turn_next = ~((fill_ahead_next != 2'd0) & head_valid_next & same_bank(head_node_next, fill_slot_next))
                                & ~((fill_ahead_next == 2'd2) & second_valid_next & same_bank(second_node_next, fill_slot_next))
                                & ~(readback_node_next & readback_before_fill_next & same_bank(select_slot, fill_slot_next));

  assign waiting_ray_turn_next = (ray_ahead_next == 2'd0)
                               & ~(readback_ray_next & readback_before_ray_next);

  always_comb begin
    if (hold) begin
      fill_stuck   = (fill_waiting | fill_captured_write) & ~fill_turn;
      ray_stuck    = (ray_waiting | ray_captured) & ~ray_turn;
      request_full = second_valid | (head_valid & request_captured);
    end else begin
      fill_stuck   = (fill_waiting_next & ~waiting_fill_turn_next)
                   | (node_fill_ready_q & first_beat_present_next
                      & (head_valid_next | readback_node_next | fill_waiting_next));
      ray_stuck    = (ray_waiting_next & ~waiting_ray_turn_next)
                   | (ray_load_ready_q & (head_valid_next | readback_ray_next | ray_waiting_next));
      request_full = (queued == 2'd2) | ((queued != 2'd0) & request_ready_q);
    end
  end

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
      request_ready_q   <= ~core_reset & ~hold_root & request_enable & ~request_full;
      node_fill_ready_q <= ~core_reset & ~hold_root & ~fill_stuck;
      ray_load_ready_q  <= ~core_reset & ~hold_root & ~ray_stuck;
    end
  end

endmodule
