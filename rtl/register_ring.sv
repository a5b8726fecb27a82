// ============================================================================
// register_ring.sv : register ring node, enables and event counters
// ============================================================================

module register_ring (
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          core_clk,
  input  logic          core_reset,
  input  logic          scan_en,

  input  logic          ring_in_valid,
  output logic          ring_in_ready,
  input  logic [47:0]   ring_in_data,
  output logic          ring_out_valid,
  input  logic          ring_out_ready,
  output logic [47:0]   ring_out_data,

  output logic          request_enable,
  output logic          count_enable,
  output logic [7:0]    tile_enable,

  input  logic          event_request,
  input  logic          event_result,
  input  logic [3:0]    event_hits,
  input  logic          event_hold,
  input  logic          event_node_fill,
  input  logic          event_ray_load,

  input  logic          readback_advance,
  output logic          readback_join,
  output logic          readback_memory,
  output logic [9:0]    readback_slot,
  output logic [2:0]    readback_slice,
  input  logic          readback_load,
  input  logic [127:0]  readback_data
);

  // Handshakes between the domains
  logic request;
  logic flush;
  logic acknowledge;
  logic blocked;
  logic readback_request;
  logic readback_flush;
  logic readback_acknowledge;
  logic readback_blocked;

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  // Ring reset
  logic ring_rst_n_synchronized;
  logic ring_reset;

  sync_2ff #(.WIDTH(1)) u_ring_reset_synchronizer (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_synchronized)
  );

  assign ring_reset = !ring_rst_n_synchronized;

  // Core signals seen in the ring domain
  logic core_reset_ring;
  logic acknowledge_ring;
  logic blocked_ring;

  sync_2ff #(.WIDTH(1)) u_core_reset_synchronizer (
    .clk (ring_clk),
    .d   (core_reset),
    .q   (core_reset_ring)
  );

  sync_2ff #(.WIDTH(1)) u_acknowledge_synchronizer (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  sync_2ff #(.WIDTH(1)) u_blocked_synchronizer (
    .clk (ring_clk),
    .d   (blocked),
    .q   (blocked_ring)
  );

  logic readback_acknowledge_ring;
  logic readback_blocked_ring;

  sync_2ff #(.WIDTH(1)) u_readback_acknowledge_synchronizer (
    .clk (ring_clk),
    .d   (readback_acknowledge),
    .q   (readback_acknowledge_ring)
  );

  sync_2ff #(.WIDTH(1)) u_readback_blocked_synchronizer (
    .clk (ring_clk),
    .d   (readback_blocked),
    .q   (readback_blocked_ring)
  );

  // Forwarding stage
  logic        access_write;
  logic [6:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] read_data;
  logic        snapshot_write;
  logic        snapshot_pending;
  logic        snapshot_done;

  ring_stage u_stage (
    .clk              (ring_clk),
    .reset            (ring_reset),
    .scan_en          (scan_en),
    .in_valid         (ring_in_valid),
    .in_ready         (ring_in_ready),
    .in_data          (ring_in_data),
    .out_valid        (ring_out_valid),
    .out_ready        (ring_out_ready),
    .out_data         (ring_out_data),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .read_data        (read_data),
    .snapshot_write   (snapshot_write),
    .snapshot_pending (snapshot_pending),
    .snapshot_done    (snapshot_done)
  );

  // Registers
  logic         capture_counters;
  logic         capture_zero;
  logic [191:0] held_counters;
  logic [1:0]   control;
  logic [7:0]   tile_enable_register;
  logic         readback_busy;
  logic         readback_complete;

  ring_registers u_registers (
    .clk               (ring_clk),
    .reset             (ring_reset),
    .scan_en           (scan_en),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .read_data         (read_data),
    .snapshot_write    (snapshot_write),
    .capture_counters  (capture_counters),
    .capture_zero      (capture_zero),
    .held_counters     (held_counters),
    .readback_complete (readback_complete),
    .readback_data     (readback_data),
    .readback_busy     (readback_busy),
    .readback_memory   (readback_memory),
    .readback_slot     (readback_slot),
    .readback_slice    (readback_slice),
    .control           (control),
    .tile_enable       (tile_enable_register)
  );

  // Snapshot request
  snapshot_requester u_requester (
    .clk              (ring_clk),
    .reset            (ring_reset),
    .scan_en          (scan_en),
    .pending          (snapshot_pending),
    .acknowledge      (acknowledge_ring),
    .blocked          (blocked_ring),
    .core_reset       (core_reset_ring),
    .request          (request),
    .flush            (flush),
    .capture_counters (capture_counters),
    .capture_zero     (capture_zero),
    .done             (snapshot_done)
  );

  // Read-back request
  readback_requester u_readback_requester (
    .clk         (ring_clk),
    .reset       (ring_reset),
    .scan_en     (scan_en),
    .pending     (readback_busy),
    .acknowledge (readback_acknowledge_ring),
    .blocked     (readback_blocked_ring),
    .request     (readback_request),
    .flush       (readback_flush),
    .complete    (readback_complete)
  );

  // ==========================================================================
  // Core domain
  // ==========================================================================

  // Enables
  sync_2ff #(.WIDTH(1)) u_request_enable_synchronizer (
    .clk (core_clk),
    .d   (control[0]),
    .q   (request_enable)
  );

  sync_2ff #(.WIDTH(1)) u_count_enable_synchronizer (
    .clk (core_clk),
    .d   (control[1]),
    .q   (count_enable)
  );

  sync_2ff #(.WIDTH(8)) u_tile_enable_synchronizer (
    .clk (core_clk),
    .d   (tile_enable_register),
    .q   (tile_enable)
  );

  // Ring signals seen in the core domain
  logic request_core;
  logic flush_core;

  sync_2ff #(.WIDTH(1)) u_request_synchronizer (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  sync_2ff #(.WIDTH(1)) u_flush_synchronizer (
    .clk (core_clk),
    .d   (flush),
    .q   (flush_core)
  );

  logic readback_request_core;
  logic readback_flush_core;

  sync_2ff #(.WIDTH(1)) u_readback_request_synchronizer (
    .clk (core_clk),
    .d   (readback_request),
    .q   (readback_request_core)
  );

  sync_2ff #(.WIDTH(1)) u_readback_flush_synchronizer (
    .clk (core_clk),
    .d   (readback_flush),
    .q   (readback_flush_core)
  );

  // Counters
  logic [191:0] counters;

  event_counters u_counters (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .count_enable    (count_enable),
    .event_request   (event_request),
    .event_result    (event_result),
    .event_hits      (event_hits),
    .event_hold      (event_hold),
    .event_node_fill (event_node_fill),
    .event_ray_load  (event_ray_load),
    .counters        (counters)
  );

  // Snapshot response
  snapshot_responder u_responder (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .request       (request_core),
    .flush         (flush_core),
    .counters      (counters),
    .acknowledge   (acknowledge),
    .blocked       (blocked),
    .held_counters (held_counters)
  );

  // Read-back response
  readback_responder u_readback_responder (
    .clk         (core_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .request     (readback_request_core),
    .flush       (readback_flush_core),
    .advance     (readback_advance),
    .load        (readback_load),
    .join_order  (readback_join),
    .acknowledge (readback_acknowledge),
    .blocked     (readback_blocked)
  );

endmodule
