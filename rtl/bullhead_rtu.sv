// ============================================================================
// bullhead_rtu.sv : ray-box test array top level
// ============================================================================

module bullhead_rtu #(
  parameter int NODE_ENTRIES    = 512,
  localparam int NODE_SLOT_WIDTH = $clog2(NODE_ENTRIES)
) (
  input  logic                       node_fill_valid,
  output logic                       node_fill_ready,
  input  logic [NODE_SLOT_WIDTH-1:0] node_fill_slot,
  input  logic                       node_fill_last,
  input  logic [319:0]               node_fill_data,

  input  logic                       ray_load_valid,
  output logic                       ray_load_ready,
  input  logic [7:0]                 ray_load_slot,
  input  logic [255:0]               ray_load_data,

  input  logic                       core_clk,
  input  logic                       core_rst_n,

  output logic                       result_valid,
  input  logic                       result_ready,
  output logic [231:0]               result_data,

  input  logic                       request_valid,
  output logic                       request_ready,
  input  logic [7:0]                 request_ray,
  input  logic [NODE_SLOT_WIDTH-1:0] request_node,

  input  logic                       ring_clk,
  input  logic                       ring_rst_n,

  input  logic                       ring_in_valid,
  output logic                       ring_in_ready,
  input  logic [47:0]                ring_in_data,

  output logic                       ring_out_valid,
  input  logic                       ring_out_ready,
  output logic [47:0]                ring_out_data,

  input  logic                       scan_en,
  input  logic [8:0]                 scan_in,
  output logic [8:0]                 scan_out
);

  // ==========================================================================
  // Reset and hold
  // ==========================================================================

  logic core_reset;
  logic memory_reset;
  logic transform_reset;
  logic channel_reset;
  logic result_reset;
  logic tile_reset_n;
  logic hold_root;
  logic hold_memory;
  logic hold_transform;
  logic hold_south_row;
  logic hold_north_row;
  logic hold_result;

  core_reset_sync u_core_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_reset      (core_reset),
    .memory_reset    (memory_reset),
    .transform_reset (transform_reset),
    .channel_reset   (channel_reset),
    .result_reset    (result_reset),
    .tile_reset_n    (tile_reset_n)
  );

  hold_distribution u_hold (
    .core_clk       (core_clk),
    .core_reset     (result_reset),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .hold_root      (hold_root),
    .hold_memory    (hold_memory),
    .hold_transform (hold_transform),
    .hold_south_row (hold_south_row),
    .hold_north_row (hold_north_row),
    .hold_result    (hold_result)
  );

  // ==========================================================================
  // Input ports and arbitration
  // ==========================================================================

  logic                       request_enable;
  logic [7:0]                 tile_enable;

  logic                       advance;
  logic                       read_issue;
  logic                       fill_waiting;
  logic                       fill_issue;
  logic                       ray_waiting;
  logic                       ray_issue;
  logic                       request_counted;
  logic                       fill_last_counted;
  logic                       ray_counted;

  logic                       request_captured;
  logic [NODE_SLOT_WIDTH-1:0] request_captured_node;
  logic                       head_valid;
  logic [NODE_SLOT_WIDTH-1:0] head_node;
  logic                       second_valid;
  logic [NODE_SLOT_WIDTH-1:0] second_node;
  logic [7:0]                 read_ray_slot;
  logic [NODE_SLOT_WIDTH-1:0] read_node_slot;

  logic                       fill_captured;
  logic                       fill_captured_last;
  logic                       fill_captured_write;
  logic [NODE_SLOT_WIDTH-1:0] fill_captured_slot;
  logic                       first_beat_present_next;
  logic [NODE_SLOT_WIDTH-1:0] fill_write_slot;
  logic [639:0]               fill_write_word;

  logic                       ray_captured;
  logic [7:0]                 ray_write_slot;
  logic [255:0]               ray_write_data;

  logic                       readback_join;
  logic                       readback_memory;
  logic [9:0]                 readback_slot;
  logic [2:0]                 readback_slice;
  logic                       readback_node_issue;
  logic                       readback_ray_issue;
  logic                       readback_zero_load;
  logic [NODE_SLOT_WIDTH-1:0] readback_node_slot;
  logic [2:0]                 readback_node_slice;
  logic [7:0]                 readback_ray_slot;
  logic                       readback_ray_upper;

  memory_arbiter #(
    .NODE_ENTRIES    (NODE_ENTRIES),
    .NODE_SLOT_WIDTH (NODE_SLOT_WIDTH)
  ) u_arbiter (
    .core_clk                (core_clk),
    .core_reset              (core_reset),
    .region_reset            (memory_reset),
    .scan_en                 (scan_en),
    .hold_root               (hold_root),
    .hold                    (hold_memory),
    .request_enable          (request_enable),
    .request_ready           (request_ready),
    .node_fill_ready         (node_fill_ready),
    .ray_load_ready          (ray_load_ready),
    .request_captured        (request_captured),
    .request_captured_node   (request_captured_node),
    .head_valid              (head_valid),
    .head_node               (head_node),
    .second_valid            (second_valid),
    .second_node             (second_node),
    .fill_captured           (fill_captured),
    .fill_captured_last      (fill_captured_last),
    .fill_captured_write     (fill_captured_write),
    .fill_captured_slot      (fill_captured_slot),
    .fill_slot               (fill_write_slot),
    .first_beat_present_next (first_beat_present_next),
    .ray_captured            (ray_captured),
    .readback_join           (readback_join),
    .readback_memory         (readback_memory),
    .readback_slot           (readback_slot),
    .readback_slice          (readback_slice),
    .advance                 (advance),
    .read_issue              (read_issue),
    .fill_waiting            (fill_waiting),
    .fill_issue              (fill_issue),
    .ray_waiting             (ray_waiting),
    .ray_issue               (ray_issue),
    .readback_node_issue     (readback_node_issue),
    .readback_ray_issue      (readback_ray_issue),
    .readback_zero_load      (readback_zero_load),
    .readback_node_slot      (readback_node_slot),
    .readback_node_slice     (readback_node_slice),
    .readback_ray_slot       (readback_ray_slot),
    .readback_ray_upper      (readback_ray_upper),
    .request_counted         (request_counted),
    .fill_last_counted       (fill_last_counted),
    .ray_counted             (ray_counted)
  );

  // The request capture register stands at the east end of the band, so it
  // takes the transform band's hold and reset copies.
  request_queue #(
    .NODE_SLOT_WIDTH (NODE_SLOT_WIDTH)
  ) u_request_queue (
    .core_clk      (core_clk),
    .core_reset    (memory_reset),
    .capture_reset (transform_reset),
    .scan_en       (scan_en),
    .hold          (hold_memory),
    .capture_hold  (hold_transform),
    .request_valid (request_valid),
    .request_ready (request_ready),
    .request_ray   (request_ray),
    .request_node  (request_node),
    .read_issue    (read_issue),
    .captured      (request_captured),
    .captured_node (request_captured_node),
    .head_valid    (head_valid),
    .head_node     (head_node),
    .second_valid  (second_valid),
    .second_node   (second_node),
    .oldest_ray    (read_ray_slot),
    .oldest_node   (read_node_slot)
  );

  node_fill_port #(
    .NODE_SLOT_WIDTH (NODE_SLOT_WIDTH)
  ) u_node_fill_port (
    .core_clk                (core_clk),
    .core_reset              (memory_reset),
    .scan_en                 (scan_en),
    .hold                    (hold_memory),
    .fill_valid              (node_fill_valid),
    .fill_ready              (node_fill_ready),
    .fill_last               (node_fill_last),
    .fill_slot               (node_fill_slot),
    .fill_data               (node_fill_data),
    .advance                 (advance),
    .write_waiting           (fill_waiting),
    .write_issue             (fill_issue),
    .captured                (fill_captured),
    .captured_last           (fill_captured_last),
    .captured_write          (fill_captured_write),
    .captured_slot           (fill_captured_slot),
    .first_beat_present_next (first_beat_present_next),
    .write_slot              (fill_write_slot),
    .write_word              (fill_write_word)
  );

  ray_load_port u_ray_load_port (
    .core_clk      (core_clk),
    .core_reset    (memory_reset),
    .scan_en       (scan_en),
    .hold          (hold_memory),
    .load_valid    (ray_load_valid),
    .load_ready    (ray_load_ready),
    .load_slot     (ray_load_slot),
    .load_data     (ray_load_data),
    .advance       (advance),
    .write_waiting (ray_waiting),
    .write_issue   (ray_issue),
    .captured      (ray_captured),
    .write_slot    (ray_write_slot),
    .write_data    (ray_write_data)
  );

  // ==========================================================================
  // Memories and read registers
  // ==========================================================================

  logic [511:0] node_read_word;
  logic [127:0] node_readback_word;
  logic [255:0] ray_read_word;
  logic         read_valid;
  logic [7:0]   read_ray;
  logic [511:0] read_node;
  logic [255:0] read_ray_word;
  logic         readback_load;
  logic [127:0] readback_data;

  node_buffer #(
    .NODE_ENTRIES    (NODE_ENTRIES),
    .NODE_SLOT_WIDTH (NODE_SLOT_WIDTH)
  ) u_node_buffer (
    .core_clk        (core_clk),
    .scan_en         (scan_en),
    .hold            (hold_memory),
    .read_enable     (read_issue),
    .read_slot       (read_node_slot),
    .write_enable    (fill_issue),
    .write_slot      (fill_write_slot),
    .write_word      (fill_write_word),
    .readback_enable (readback_node_issue),
    .readback_slot   (readback_node_slot),
    .readback_slice  (readback_node_slice),
    .read_word       (node_read_word),
    .readback_word   (node_readback_word)
  );

  ray_store u_ray_store (
    .core_clk        (core_clk),
    .scan_en         (scan_en),
    .hold            (hold_memory),
    .read_enable     (read_issue),
    .read_slot       (read_ray_slot),
    .write_enable    (ray_issue),
    .write_slot      (ray_write_slot),
    .write_data      (ray_write_data),
    .readback_enable (readback_ray_issue),
    .readback_slot   (readback_ray_slot),
    .read_data       (ray_read_word)
  );

  read_register u_read_register (
    .core_clk      (core_clk),
    .core_reset    (memory_reset),
    .scan_en       (scan_en),
    .hold          (hold_memory),
    .read_issue    (read_issue),
    .read_ray_slot (read_ray_slot),
    .node_word     (node_read_word),
    .ray_word      (ray_read_word),
    .valid         (read_valid),
    .ray_slot      (read_ray),
    .node          (read_node),
    .ray           (read_ray_word)
  );

  readback_register u_readback_register (
    .core_clk   (core_clk),
    .core_reset (memory_reset),
    .scan_en    (scan_en),
    .advance    (advance),
    .node_issue (readback_node_issue),
    .ray_issue  (readback_ray_issue),
    .ray_upper  (readback_ray_upper),
    .zero_load  (readback_zero_load),
    .node_slice (node_readback_word),
    .ray_word   (ray_read_word),
    .load       (readback_load),
    .data       (readback_data)
  );

  // ==========================================================================
  // Transform
  // ==========================================================================

  logic         transform_valid;
  logic [255:0] transform_ray;
  logic [119:0] transform_node;
  logic         bus_valid;
  logic [341:0] bus_data;

  transform_input_register u_transform_input (
    .core_clk   (core_clk),
    .core_reset (transform_reset),
    .scan_en    (scan_en),
    .hold       (hold_transform),
    .in_valid   (read_valid),
    .in_ray     (read_ray_word),
    .in_node    (read_node[119:0]),
    .out_valid  (transform_valid),
    .out_ray    (transform_ray),
    .out_node   (transform_node)
  );

  ray_transform u_transform (
    .clk       (core_clk),
    .rst_n     (~transform_reset),
    .hold      (hold_transform),
    .scan_en   (scan_en),
    .in_valid  (transform_valid),
    .in_ray    (transform_ray),
    .in_node   (transform_node),
    .out_valid (bus_valid),
    .out_bus   (bus_data)
  );

  // ==========================================================================
  // Child and slot delay lines
  // ==========================================================================

  logic [7:0]   hold_tile_row;
  logic [9:0]   hold_slot_stage;
  logic [7:0]   child_valid;
  logic [383:0] child_box;
  logic         sort_valid;
  logic [7:0]   sort_slot;

  assign hold_tile_row   = {{4{hold_north_row}}, {4{hold_south_row}}};
  assign hold_slot_stage = {{5{hold_south_row}}, {5{hold_transform}}};

  child_delay_line u_child_line (
    .core_clk       (core_clk),
    .core_reset     (channel_reset),
    .scan_en        (scan_en),
    .hold_shared    (hold_transform),
    .hold_tile      (hold_tile_row),
    .tile_enable    (tile_enable),
    .in_valid       (read_valid),
    .in_child_valid (read_node[127:120]),
    .in_child_box   (read_node[511:128]),
    .child_valid    (child_valid),
    .child_box      (child_box)
  );

  slot_delay_line #(
    .STAGES (10)
  ) u_slot_line (
    .core_clk   (core_clk),
    .core_reset (channel_reset),
    .scan_en    (scan_en),
    .hold       (hold_slot_stage),
    .in_valid   (read_valid),
    .in_slot    (read_ray),
    .out_valid  (sort_valid),
    .out_slot   (sort_slot)
  );

  // ==========================================================================
  // Box tiles and sorter
  // ==========================================================================

  logic [8:0]          ray_valid;
  logic [8:0][341:0]   ray_data;
  logic [8:0][3:0]     tile_scan;
  logic [8:0]          list_valid;
  logic [8:0][7:0]     list_slot;
  logic [8:0][223:0]   list_lanes;

  assign ray_valid[0]  = bus_valid;
  assign ray_data[0]   = bus_data;
  assign tile_scan[0]  = scan_in[3:0];
  assign list_valid[0] = sort_valid;
  assign list_slot[0]  = sort_slot;
  assign list_lanes[0] = '0;

  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    logic        tile_hit_valid;
    logic        tile_hit;
    logic [23:0] tile_hit_distance;

    box_tile u_tile (
      .ray_in_valid  (ray_valid[tile]),
      .ray_in_data   (ray_data[tile]),
      .ray_out_valid (ray_valid[tile+1]),
      .ray_out_data  (ray_data[tile+1]),
      .child_valid   (child_valid[tile]),
      .child_box     (child_box[48*tile +: 48]),
      .hit_valid     (tile_hit_valid),
      .hit           (tile_hit),
      .hit_distance  (tile_hit_distance),
      .core_clk      (core_clk),
      .core_rst_n    (tile_reset_n),
      .hold          (hold_root),
      .scan_en       (scan_en),
      .scan_in       (tile_scan[tile]),
      .scan_out      (tile_scan[tile+1])
    );

    sorter_stage #(
      .INDEX (tile)
    ) u_sorter_stage (
      .core_clk     (core_clk),
      .core_reset   (channel_reset),
      .scan_en      (scan_en),
      .hold         (hold_tile_row[tile]),
      .in_valid     (list_valid[tile]),
      .in_slot      (list_slot[tile]),
      .in_lanes     (list_lanes[tile]),
      .hit          (tile_hit_valid & tile_hit),
      .hit_distance (tile_hit_distance),
      .out_valid    (list_valid[tile+1]),
      .out_slot     (list_slot[tile+1]),
      .out_lanes    (list_lanes[tile+1])
    );
  end

  // ==========================================================================
  // Result port
  // ==========================================================================

  logic result_delivered;

  result_buffer u_result_buffer (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .region_reset (result_reset),
    .scan_en      (scan_en),
    .hold         (hold_result),
    .in_valid     (list_valid[8]),
    .in_data      ({list_lanes[8], list_slot[8]}),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .delivered    (result_delivered)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic       event_request;
  logic       event_result;
  logic [3:0] event_hits;
  logic       event_hold;
  logic       event_node_fill;
  logic       event_ray_load;

  // Transfers are counted from their capture registers, one edge after
  // acceptance. One accepted at the edge where core_reset is first seen is
  // discarded by the region reset, so the events are cleared from core_reset
  // as well as from their region copy.
  event_register u_events (
    .core_clk         (core_clk),
    .core_reset       (core_reset | result_reset),
    .request_accept   (request_counted),
    .result_delivered (result_delivered),
    .result_data      (result_data),
    .held             (hold_result),
    .node_written     (fill_last_counted),
    .ray_written      (ray_counted),
    .event_request    (event_request),
    .event_result     (event_result),
    .event_hits       (event_hits),
    .event_hold       (event_hold),
    .event_node_fill  (event_node_fill),
    .event_ray_load   (event_ray_load)
  );

  register_ring u_register_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out_data    (ring_out_data),
    .request_enable   (request_enable),
    .count_enable     (),
    .tile_enable      (tile_enable),
    .event_request    (event_request),
    .event_result     (event_result),
    .event_hits       (event_hits),
    .event_hold       (event_hold),
    .event_node_fill  (event_node_fill),
    .event_ray_load   (event_ray_load),
    .readback_advance (advance),
    .readback_join    (readback_join),
    .readback_memory  (readback_memory),
    .readback_slot    (readback_slot),
    .readback_slice   (readback_slice),
    .readback_load    (readback_load),
    .readback_data    (readback_data)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains 4 to 8 are stitched after synthesis.
  assign scan_out[3:0] = tile_scan[8];
  assign scan_out[8:4] = 5'd0;

endmodule
