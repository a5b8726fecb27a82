// ============================================================================
// bullhead_rtu_tb.sv : self-checking top-level testbench
// ============================================================================

module bullhead_rtu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int RAY_SLOTS   = 256;
  localparam int NODE_SLOTS  = 512;
  localparam int PAIR_LINES  = 4096;
  localparam int PAIR_FILES  = 4;
  localparam int EDGE_RAYS   = 46;
  localparam int EDGE_NODES  = 27;

  localparam int SET_A       = 0;
  localparam int SET_B       = 1;
  localparam int SET_UNKNOWN = 2;

  localparam int SOURCE_OFF    = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_LIST   = 2;

  localparam int RECEIVER_READY       = 0;
  localparam int RECEIVER_RANDOM      = 1;
  localparam int RECEIVER_SCRIPT      = 2;
  localparam int RECEIVER_AFTER_VALID = 3;
  localparam int RECEIVER_TRAVERSAL   = 4;

  localparam logic [6:0] ADDRESS_CONTROL     = 7'h00;
  localparam logic [6:0] ADDRESS_TILE_ENABLE = 7'h01;
  localparam logic [6:0] ADDRESS_SNAPSHOT    = 7'h02;
  localparam logic [6:0] ADDRESS_COUNTERS    = 7'h10;

  localparam int COUNTERS       = 6;
  localparam int COUNT_REQUESTS = 0;
  localparam int COUNT_RESULTS  = 1;
  localparam int COUNT_HITS     = 2;
  localparam int COUNT_HOLD     = 3;
  localparam int COUNT_FILLS    = 4;
  localparam int COUNT_LOADS    = 5;

  localparam int     CHANGE_NONE    = 0;
  localparam int     CHANGE_CONTROL = 1;
  localparam int     CHANGE_TILE    = 2;

  localparam longint RING_PERIOD_PS = 4000;
  localparam int     ENABLE_CYCLES  = 4;
  localparam longint NEVER          = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int     RECENT         = 8;
  localparam int     READ_WAIT_MAX  = 2;

  localparam int     READ_WAIT_READBACK   = 3;
  localparam int     LATENCY_CYCLES       = 22;
  localparam int     LATENCY_BOUND        = 29;
  localparam real    WATCHDOG_NS          = 15000.0;
  localparam real    WATCHDOG_READBACK_NS = 40000.0;

  localparam logic [6:0]  ADDRESS_READBACK_SELECT = 7'h20;
  localparam logic [6:0]  ADDRESS_READBACK_START  = 7'h21;
  localparam logic [6:0]  ADDRESS_READBACK_STATUS = 7'h22;
  localparam logic [6:0]  ADDRESS_READBACK_DATA   = 7'h24;
  localparam logic [31:0] SELECT_MASK             = 32'h0107_03FF;

  localparam int MEMORY_NODE       = 0;
  localparam int MEMORY_RAY        = 1;

  localparam int ACCESS_RAY_WRITE  = 0;
  localparam int ACCESS_NODE_WRITE = 1;
  localparam int ACCESS_REQUEST    = 2;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic         node_fill_valid = 1'b0;
  logic         node_fill_ready;
  logic [8:0]   node_fill_slot = '0;
  logic         node_fill_last = 1'b0;
  logic [319:0] node_fill_data = '0;

  logic         ray_load_valid = 1'b0;
  logic         ray_load_ready;
  logic [7:0]   ray_load_slot = '0;
  logic [255:0] ray_load_data = '0;

  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [231:0] result_data;

  logic         request_valid = 1'b0;
  logic         request_ready;
  logic [7:0]   request_ray = '0;
  logic [8:0]   request_node = '0;

  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b0;
  logic [47:0]  ring_out_data;

  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  bullhead_rtu dut (
    .node_fill_valid (node_fill_valid),
    .node_fill_ready (node_fill_ready),
    .node_fill_slot  (node_fill_slot),
    .node_fill_last  (node_fill_last),
    .node_fill_data  (node_fill_data),
    .ray_load_valid  (ray_load_valid),
    .ray_load_ready  (ray_load_ready),
    .ray_load_slot   (ray_load_slot),
    .ray_load_data   (ray_load_data),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_ray     (request_ray),
    .request_node    (request_node),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    core_period_ns = 0.943;
  longint core_period_ps = 943;
  longint core_high_ps   = 471;
  longint core_low_ps    = 472;

  // core_clk takes whole picoseconds per phase, so the period stays exact
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns) == 0)
      core_period_ns = 0.943;
    core_period_ps = longint'(core_period_ns * 1000.0 + 0.5);
    core_high_ps   = core_period_ps / 2;
    core_low_ps    = core_period_ps - core_high_ps;
    forever begin
      #(real'(core_low_ps) / 1000.0) core_clk = 1'b1;
      #(real'(core_high_ps) / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #2.0 ring_clk = 1'b1;
      #2.0 ring_clk = 1'b0;
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // ==========================================================================
  // Run state and error reporting
  // ==========================================================================

  string  test_name = "";
  int     error_count = 0;

  event   core_stepped;
  event   ring_stepped;

  longint core_edge = 1;
  longint ring_edge = 1;

  task automatic report_error(input string message);
    error_count++;
    if (error_count <= 25)
      $display("BENCH FAIL  %s  core edge %0d  ring edge %0d  %s", test_name, core_edge, ring_edge, message);
    if (error_count == 25) begin
      $display("BENCH FAIL  %s  stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endtask

  task automatic stop_with_error(input string message);
    report_error(message);
    $display("BENCH FAIL  %s  %0d errors", test_name, error_count);
    $finish;
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so a run draws the same stimulus in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    begin
      int unsigned bound;
      bound = limit;
      return int'(next_random() % bound);
    end
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // Vectors from the reference model
  // ==========================================================================

  logic [255:0] rays_a   [RAY_SLOTS];
  logic [255:0] rays_b   [RAY_SLOTS];
  logic [639:0] nodes_a  [NODE_SLOTS];
  logic [639:0] nodes_b  [NODE_SLOTS];
  logic [255:0] pairs_aa [PAIR_LINES];
  logic [255:0] pairs_ab [PAIR_LINES];
  logic [255:0] pairs_ba [PAIR_LINES];
  logic [255:0] pairs_bb [PAIR_LINES];

  logic [231:0] pair_result [PAIR_FILES][PAIR_LINES];
  logic [7:0]   pair_ray    [PAIR_FILES][PAIR_LINES];
  logic [8:0]   pair_node   [PAIR_FILES][PAIR_LINES];
  shortint      pair_line   [PAIR_FILES][RAY_SLOTS][NODE_SLOTS];

  shortint      node_line_first [PAIR_FILES][NODE_SLOTS];
  shortint      node_line_count [PAIR_FILES][NODE_SLOTS];
  shortint      node_line_order [PAIR_FILES][PAIR_LINES];
  shortint      ray_line_first  [PAIR_FILES][RAY_SLOTS];
  shortint      ray_line_count  [PAIR_FILES][RAY_SLOTS];
  shortint      ray_line_order  [PAIR_FILES][PAIR_LINES];

  function automatic string set_name(input int content);
    if (content == SET_A)
      return "a";
    if (content == SET_B)
      return "b";
    return "?";
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      stop_with_error($sformatf("vector file %s cannot be read", path));
    $fclose(handle);
  endtask

  task automatic load_vectors();
    logic [255:0] word;

    require_file("tests/cases/rays_a.hex");
    require_file("tests/cases/rays_b.hex");
    require_file("tests/cases/nodes_a.hex");
    require_file("tests/cases/nodes_b.hex");
    require_file("tests/cases/pairs_aa.hex");
    require_file("tests/cases/pairs_ab.hex");
    require_file("tests/cases/pairs_ba.hex");
    require_file("tests/cases/pairs_bb.hex");

    foreach (rays_a[slot]) begin
      rays_a[slot] = '0;
      rays_b[slot] = '0;
    end
    foreach (nodes_a[slot]) begin
      nodes_a[slot] = '0;
      nodes_b[slot] = '0;
    end
    foreach (pairs_aa[line]) begin
      pairs_aa[line] = '0;
      pairs_ab[line] = '0;
      pairs_ba[line] = '0;
      pairs_bb[line] = '0;
    end

    $readmemh("tests/cases/rays_a.hex", rays_a);
    $readmemh("tests/cases/rays_b.hex", rays_b);
    $readmemh("tests/cases/nodes_a.hex", nodes_a);
    $readmemh("tests/cases/nodes_b.hex", nodes_b);
    $readmemh("tests/cases/pairs_aa.hex", pairs_aa);
    $readmemh("tests/cases/pairs_ab.hex", pairs_ab);
    $readmemh("tests/cases/pairs_ba.hex", pairs_ba);
    $readmemh("tests/cases/pairs_bb.hex", pairs_bb);

    // index every pair file by slot pair, by node and by ray
    for (int file = 0; file < PAIR_FILES; file++) begin
      for (int ray = 0; ray < RAY_SLOTS; ray++) begin
        ray_line_count[file][ray] = 0;
        for (int node = 0; node < NODE_SLOTS; node++)
          pair_line[file][ray][node] = -1;
      end
      for (int node = 0; node < NODE_SLOTS; node++)
        node_line_count[file][node] = 0;
    end

    for (int file = 0; file < PAIR_FILES; file++) begin
      for (int line = 0; line < PAIR_LINES; line++) begin
        case (file)
          0:       word = pairs_aa[line];
          1:       word = pairs_ab[line];
          2:       word = pairs_ba[line];
          default: word = pairs_bb[line];
        endcase
        if (word == '0 || word[255:241] != '0)
          stop_with_error($sformatf("pair file %0d line %0d is empty or malformed", file, line));
        pair_result[file][line] = word[231:0];
        if (masked_result(word[231:0], 8'hFF) != word[231:0])
          stop_with_error($sformatf("pair file %0d line %0d is not a sorted result word", file, line));
        pair_ray[file][line]    = word[7:0];
        pair_node[file][line]   = word[240:232];
        if (pair_line[file][word[7:0]][word[240:232]] >= 0) begin
          if (pair_result[file][pair_line[file][word[7:0]][word[240:232]]] != word[231:0])
            stop_with_error($sformatf("pair file %0d repeats ray %0d node %0d with another result",
                                      file, word[7:0], word[240:232]));
        end else begin
          pair_line[file][word[7:0]][word[240:232]] = shortint'(line);
        end
        node_line_count[file][word[240:232]]++;
        ray_line_count[file][word[7:0]]++;
      end
    end

    for (int file = 0; file < PAIR_FILES; file++) begin
      int next;
      next = 0;
      for (int node = 0; node < NODE_SLOTS; node++) begin
        node_line_first[file][node] = shortint'(next);
        next += node_line_count[file][node];
      end
      next = 0;
      for (int ray = 0; ray < RAY_SLOTS; ray++) begin
        ray_line_first[file][ray] = shortint'(next);
        next += ray_line_count[file][ray];
      end
    end

    for (int file = 0; file < PAIR_FILES; file++) begin
      shortint node_fill [NODE_SLOTS];
      shortint ray_fill  [RAY_SLOTS];
      foreach (node_fill[node])
        node_fill[node] = 0;
      foreach (ray_fill[ray])
        ray_fill[ray] = 0;
      for (int line = 0; line < PAIR_LINES; line++) begin
        int node;
        int ray;
        node = int'(pair_node[file][line]);
        ray  = int'(pair_ray[file][line]);
        node_line_order[file][node_line_first[file][node] + node_fill[node]] = shortint'(line);
        node_fill[node]++;
        ray_line_order[file][ray_line_first[file][ray] + ray_fill[ray]] = shortint'(line);
        ray_fill[ray]++;
      end
    end
  endtask

  function automatic int pair_lookup(input int ray_content, input int node_content,
                                     input int ray, input int node);
    if (ray_content == SET_UNKNOWN || node_content == SET_UNKNOWN)
      return -1;
    return int'(pair_line[ray_content * 2 + node_content][ray][node]);
  endfunction

  function automatic logic [255:0] ray_word(input int slot, input int content);
    return content == SET_B ? rays_b[slot] : rays_a[slot];
  endfunction

  function automatic logic [639:0] node_word(input int slot, input int content);
    return content == SET_B ? nodes_b[slot] : nodes_a[slot];
  endfunction

  // ==========================================================================
  // Result lanes
  // ==========================================================================

  function automatic logic [27:0] lane_of(input logic [231:0] result, input int lane);
    return result[8 + 28 * lane +: 28];
  endfunction

  function automatic int hit_lanes(input logic [231:0] result);
    int hits;
    hits = 0;
    for (int lane = 0; lane < 8; lane++)
      hits += int'(result[8 + 28 * lane + 27]);
    return hits;
  endfunction

  // A disabled tile turns its child into a miss. Removing a hit keeps the
  // remaining hits in sort order, and misses follow by child index.
  function automatic logic [231:0] masked_result(input logic [231:0] full, input logic [7:0] tile_mask);
    logic [231:0] masked;
    logic [7:0]   kept;
    int           lane;
    masked = '0;
    masked[7:0] = full[7:0];
    kept = '0;
    lane = 0;
    for (int index = 0; index < 8; index++) begin
      logic [27:0] value;
      value = lane_of(full, index);
      if (value[27] && tile_mask[value[26:24]]) begin
        masked[8 + 28 * lane +: 28] = value;
        kept[value[26:24]] = 1'b1;
        lane++;
      end
    end
    for (int child = 0; child < 8; child++) begin
      if (!kept[child]) begin
        masked[8 + 28 * lane +: 28] = {1'b0, 3'(child), 24'h0};
        lane++;
      end
    end
    return masked;
  endfunction

  function automatic string lanes_text(input logic [231:0] result);
    string text;
    text = $sformatf("ray %0d", result[7:0]);
    for (int lane = 0; lane < 8; lane++) begin
      logic [27:0] value;
      value = lane_of(result, lane);
      if (value[27])
        text = {text, $sformatf(" h%0d:%06h", value[26:24], value[23:0])};
      else
        text = {text, $sformatf(" m%0d", value[26:24])};
      if (value[23:0] != 0 && !value[27])
        text = {text, $sformatf("(%06h)", value[23:0])};
    end
    return text;
  endfunction

  // ==========================================================================
  // Register ring model
  // ==========================================================================

  typedef struct {
    longint     start_ps;
    longint     finish_ps;
    logic [7:0] old_value;
    logic [7:0] new_value;
  } change_t;

  change_t     control_changes[$];
  change_t     tile_changes[$];

  logic [1:0]  model_control = 2'b11;
  logic [7:0]  model_tile_enable = 8'hFF;

  // A snapshot copies every counter at one core edge between the arrival and
  // the departure of its packet, so the counts of every such edge are kept.
  // A counter may trail its events by up to two edges (the pipeline is first
  // held two edges after a refusal), so each read may match a count up to two
  // edges older than the copy edge.
  localparam int COUNTER_LAG = 2;
  localparam int HISTORY     = 6;

  logic [COUNTERS*32-1:0] snapshot_candidates[$];
  bit                     snapshot_alive[$];
  logic [COUNTERS*32-1:0] count_history [HISTORY];
  bit                     snapshot_collecting = 1'b0;
  logic [COUNTERS*32-1:0] snapshot_reported = '0;

  // Values an enable register can show to the core between two times: the
  // settled value, plus both sides of every change whose window overlaps.
  function automatic void possible_values(input int kind, input longint from_ps, input longint to_ps,
                                          output logic [7:0] base, output logic [7:0] free);
    int      count;
    change_t change;
    count = kind == CHANGE_CONTROL ? control_changes.size() : tile_changes.size();
    base = kind == CHANGE_CONTROL ? 8'h03 : 8'hFF;
    free = '0;
    for (int index = 0; index < count; index++) begin
      change = kind == CHANGE_CONTROL ? control_changes[index] : tile_changes[index];
      if (change.finish_ps < from_ps)
        base = change.new_value;
    end
    for (int index = 0; index < count; index++) begin
      change = kind == CHANGE_CONTROL ? control_changes[index] : tile_changes[index];
      if (change.start_ps <= to_ps && change.finish_ps >= from_ps)
        free = free | (change.old_value ^ base) | (change.new_value ^ base);
    end
  endfunction

  function automatic logic [31:0] register_value(input logic [6:0] address);
    if (address == ADDRESS_CONTROL)
      return {30'h0, model_control};
    if (address == ADDRESS_TILE_ENABLE)
      return {24'h0, model_tile_enable};
    return 32'h0;
  endfunction

  function automatic logic [47:0] ring_packet(input int hop, input bit done, input bit write,
                                              input logic [6:0] address, input logic [31:0] data);
    return {7'(hop), done, write, address, data};
  endfunction

  // ==========================================================================
  // Core-side scoreboard state
  // ==========================================================================

  typedef struct {
    int         file;
    int         line;
    int         ray;
    int         node;
    longint     accept_edge;
    longint     accept_ps;
    bit         measured;
    int         order_segment;
    int         order_index;
  } expected_t;

  expected_t   expected_queue[$];

  int          ray_set  [RAY_SLOTS];
  int          node_set [NODE_SLOTS];

  longint      bench_count [COUNTERS];

  int          recent_rays  [RECENT];
  int          recent_nodes [RECENT];
  int          recent_index = 0;
  int          written_ray  = -1;
  int          written_node = -1;

  // totals over the run
  longint      total_requests = 0;
  longint      total_results = 0;
  longint      total_hits = 0;
  longint      total_fills = 0;
  longint      total_loads = 0;
  longint      total_holds = 0;
  longint      total_masked_checks = 0;
  longint      total_unchecked = 0;
  longint      total_ambiguous_checks = 0;
  longint      window_discards = 0;
  longint      flight_discards = 0;

  // measurements
  bit          measure_latency = 1'b0;
  bit          expect_ready_high = 1'b0;
  longint      worst_latency = 0;
  longint      latency_samples = 0;
  bit          measure_rate = 1'b0;
  longint      rate_offered = 0;
  longint      rate_accepted = 0;
  longint      rate_loads = 0;
  longint      rate_fills = 0;
  longint      rate_idle_run = 0;
  longint      rate_longest_idle = 0;

  // ==========================================================================
  // Core-side sources
  // ==========================================================================

  typedef struct {
    int slot;
    int data_slot;
    int content;
    bit last;
  } beat_t;

  typedef struct {
    bit         request;
    int         request_ray;
    int         request_node;
    bit         load;
    int         load_slot;
    int         load_data_slot;
    int         load_content;
    bit         request_unchecked;
    bit         fill;
    int         fill_slot;
    int         fill_data_slot;
    int         fill_content;
    bit         fill_last;
  } bundle_t;

  // request source
  int          request_mode = SOURCE_OFF;
  int          request_rate = 100;
  int          request_node_low = 0;
  int          request_node_high = NODE_SLOTS - 1;
  int          request_ray_low = 0;
  int          request_ray_high = RAY_SLOTS - 1;
  bit          request_distinct = 1'b0;
  int          request_hint_percent = 0;
  bit          request_gate_script[$];
  int          request_list_ray[$];
  int          request_list_node[$];
  bit          request_busy = 1'b0;
  bit          request_unchecked = 1'b0;
  bit          allow_unchecked = 1'b0;
  int          request_ray_held = 0;
  int          request_node_held = 0;
  int          presented_rays  [4];
  int          presented_nodes [4];
  int          pick_failures = 0;

  // ray-load source
  int          load_mode = SOURCE_OFF;
  int          load_rate = 0;
  int          load_slot_low = 0;
  int          load_slot_high = RAY_SLOTS - 1;
  int          load_hazard_percent = 0;
  int          load_flip_percent = 70;
  bit          load_gate_script[$];
  beat_t       load_list[$];
  bit          load_busy = 1'b0;
  int          load_slot_held = 0;
  int          load_data_held = 0;
  int          load_content_held = 0;

  // node-fill source
  int          fill_mode = SOURCE_OFF;
  int          fill_rate = 0;
  int          fill_slot_low = 0;
  int          fill_slot_high = NODE_SLOTS - 1;
  int          fill_hazard_percent = 0;
  int          fill_flip_percent = 70;
  bit          fill_gate_script[$];
  beat_t       fill_list[$];
  bit          fill_busy = 1'b0;
  beat_t       fill_held;
  bit          fill_node_open = 1'b0;
  bit          staged_valid = 1'b0;
  int          staged_data_slot = 0;
  int          staged_content = 0;
  bit          fill_open_random = 1'b0;
  int          fill_node_slot = 0;
  int          fill_node_content = 0;

  // A sender may drop valid or change data in any cycle without a transfer
  int          withdraw_percent = 0;
  bit          scramble_idle = 1'b0;

  // directed bundles: every transfer of a bundle is accepted at one edge
  bundle_t     bundle_queue[$];
  longint      bundle_edges[$];

  // result receiver
  int          receiver_mode = RECEIVER_READY;
  int          receiver_stall_percent = 0;
  int          receiver_stall_longest = 6;
  int          receiver_stall_left = 0;
  bit          receiver_script[$];
  bit          receiver_previous_valid = 1'b0;
  bit          receiver_previous_handshake = 1'b0;
  bit          result_waiting = 1'b0;
  logic [231:0] result_waiting_data = '0;

  // refusals placed on the next results, and the readies of recent edges
  int          refuse_left = 0;
  longint      refuse_first_edge = -1;
  logic [2:0]  ready_trace [64];
  longint      first_open_edge = 0;

  // results kept for directed checks, with their latency in edges
  bit          capture_results = 1'b0;
  logic [231:0] captured_results[$];
  longint      captured_latency[$];

  // traversal unit: result space is reserved before each request
  int          traversal_slots = 3;
  int          traversal_held = 0;
  longint      traversal_taken = 0;
  int          traversal_throttle = 0;
  longint      last_transfer_edge = 0;

  // a write offer that a core reset does not withdraw
  bit          keep_fill_offer = 1'b0;

  // core reset control
  bit          core_reset_drive = 1'b0;
  bit          core_reset_timed = 1'b0;
  longint      core_reset_assert_edge = 1;
  longint      core_reset_release_edge = NEVER;
  longint      core_judge_from = 4;
  bit          core_ready_rose [3];
  longint      core_first_access [3];

  function automatic bit core_in_reset(input longint edge_index);
    return edge_index >= core_reset_assert_edge + 2 && edge_index <= core_reset_release_edge + 1;
  endfunction

  // The readies fall one edge after the synchronized reset (A + 1), so a
  // transfer may still be taken at A + 1 and is then discarded.
  function automatic bit core_ports_closed(input longint edge_index);
    return edge_index >= core_reset_assert_edge + 4 && edge_index <= core_reset_release_edge + 1;
  endfunction

  function automatic bit core_in_window(input longint edge_index);
    return edge_index >= core_reset_assert_edge && edge_index <= core_reset_assert_edge + 3;
  endfunction

  // ==========================================================================
  // Access order model
  // ==========================================================================

  // Every access is carried out at the edge after its acceptance or join,
  // or one edge after the last access ahead of it on a macro that it shares.
  // Requests use the ray store and their node bank, so they also keep their
  // own order. Resources: 0 ray store, 1 node bank 0, 2 node bank 1.

  typedef struct {
    longint at_edge;
    int     kind;
    int     bank;
    longint observed;
  } access_t;

  access_t order_log[$];
  bit      order_open = 1'b0;
  bit      order_spoiled = 1'b0;
  string   order_spoil_reason = "";
  int      order_segment = 0;
  longint  order_start_edge = 0;
  longint  order_requests_checked = 0;
  longint  order_segments_checked = 0;
  longint  order_segments_skipped = 0;
  longint  worst_request_wait = 0;
  longint  order_joins_pinned = 0;
  longint  order_readies_checked = 0;

  longint  order_predicted[$];
  longint  solve_carries[$];
  longint  solve_joins[$];
  int      solve_resources[$];
  longint  solve_first_bad = -1;

  typedef struct {
    longint     at_edge;
    logic [2:0] readies;
    bit         staged;
  } edge_sample_t;

  edge_sample_t order_edges[$];
  longint  solve_first_model = 0;

  // ==========================================================================
  // Memory words seen by the read-back
  // ==========================================================================

  typedef struct {
    longint       at_edge;
    bit           known;
    logic [639:0] word;
  } memory_write_t;

  memory_write_t node_history [NODE_SLOTS][$];
  memory_write_t ray_history  [RAY_SLOTS][$];

  typedef struct {
    longint assert_edge;
    longint release_edge;
  } core_reset_t;

  core_reset_t core_resets[$];

  task automatic record_write(input int memory, input int slot, input logic [639:0] word);
    memory_write_t entry;
    entry.at_edge = core_edge;
    entry.known = 1'b1;
    entry.word = word;
    if (memory == MEMORY_RAY)
      ray_history[slot].push_back(entry);
    else
      node_history[slot].push_back(entry);
  endtask

  // The bench's macro models keep their words through a core reset. Only a
  // write accepted just before the reset may or may not have reached its
  // macro, so its slot becomes unknown.
  task automatic memory_reset_marks();
    memory_write_t entry;
    entry.at_edge = core_reset_assert_edge + 2;
    entry.known = 1'b0;
    entry.word = '0;
    for (int slot = 0; slot < NODE_SLOTS; slot++) begin
      int last;
      last = node_history[slot].size() - 1;
      if (last >= 0 && node_history[slot][last].at_edge >= core_reset_assert_edge - 4)
        node_history[slot].push_back(entry);
    end
    for (int slot = 0; slot < RAY_SLOTS; slot++) begin
      int last;
      last = ray_history[slot].size() - 1;
      if (last >= 0 && ray_history[slot][last].at_edge >= core_reset_assert_edge - 4)
        ray_history[slot].push_back(entry);
    end
  endtask

  function automatic bit word_at(input int memory, input int slot, input longint edge_index,
                                 output logic [639:0] word);
    word = '0;
    if (memory == MEMORY_RAY) begin
      for (int index = ray_history[slot].size() - 1; index >= 0; index--)
        if (ray_history[slot][index].at_edge <= edge_index) begin
          word = ray_history[slot][index].word;
          return ray_history[slot][index].known;
        end
    end else begin
      for (int index = node_history[slot].size() - 1; index >= 0; index--)
        if (node_history[slot][index].at_edge <= edge_index) begin
          word = node_history[slot][index].word;
          return node_history[slot][index].known;
        end
    end
    return 1'b0;
  endfunction

  // Slot bits above the memory's width are ignored, and a slice beyond the
  // word reads zero.
  function automatic bit slice_at(input logic [31:0] select, input longint edge_index,
                                  output logic [127:0] slice);
    int           memory;
    int           slot;
    int           index;
    logic [639:0] word;
    memory = int'(select[24]);
    index = int'(select[18:16]);
    slice = '0;
    if (memory == MEMORY_RAY) begin
      slot = int'(select[7:0]);
      if (index > 1)
        return 1'b1;
    end else begin
      slot = int'(select[8:0]);
      if (index > 4)
        return 1'b1;
    end
    if (!word_at(memory, slot, edge_index, word))
      return 1'b0;
    slice = word[128 * index +: 128];
    return 1'b1;
  endfunction

  function automatic logic [31:0] select_word(input int memory, input int slot, input int slice);
    return {7'h0, 1'(memory), 5'h0, 3'(slice), 6'h0, 10'(slot)};
  endfunction

  function automatic string select_text(input logic [31:0] select);
    return $sformatf("%s %0d slice %0d", select[24] ? "ray" : "node",
                     select[24] ? int'(select[7:0]) : int'(select[8:0]), select[18:16]);
  endfunction

  // The macro that a select reads: 0 ray store, 1 and 2 node banks, -1 none
  function automatic int select_resource(input logic [31:0] select);
    if (select[24])
      return select[18:16] > 1 ? -1 : 0;
    return select[18:16] > 4 ? -1 : 1 + int'(select[8]);
  endfunction

  // ==========================================================================
  // Core edges seen from the ring side
  // ==========================================================================

  longint mapped_edge = 0;
  longint mapped_edge_ps = 0;

  // first core edge at or after a time
  function automatic longint core_edge_from(input longint time_ps);
    longint delta;
    delta = time_ps - mapped_edge_ps;
    if (delta >= 0)
      return mapped_edge + (delta + core_period_ps - 1) / core_period_ps;
    return mapped_edge - (-delta) / core_period_ps;
  endfunction

  // A read joined at J is acknowledged at J + 2. One joined before a core
  // reset counts only if it was acknowledged by the synchronized reset (one
  // edge of slack is allowed there), and none joins until the logic has left
  // reset.
  function automatic bit join_allowed(input longint edge_index);
    foreach (core_resets[index])
      if (edge_index > core_resets[index].assert_edge && edge_index <= core_resets[index].release_edge + 2)
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Read-back registers
  // ==========================================================================

  typedef struct {
    logic [31:0]  select;
    longint       start_ps;
    longint       low;
    longint       high;
    logic [127:0] data;
    logic [3:0]   words_seen;
    bit           complete;
    int           segment;
    longint       join_edge;
    longint       join_latest;
    int           join_choices;
  } readback_t;

  readback_t    readback_log[$];
  logic [31:0]  model_select = '0;
  bit           model_busy = 1'b0;
  bit           model_done = 1'b0;
  logic [127:0] model_data = '0;
  logic [3:0]   model_data_known = 4'hF;
  int           current_readback = -1;
  longint       readback_ignored_starts = 0;
  longint       readback_starts_taken = 0;
  longint       readback_completions = 0;
  longint       start_accepts = 0;
  longint       start_accept_ps = 0;

  function automatic bit words_agree(input logic [127:0] slice, input logic [127:0] seen, input logic [3:0] mask);
    for (int word = 0; word < 4; word++)
      if (mask[word] && slice[32 * word +: 32] != seen[32 * word +: 32])
        return 1'b0;
    return 1'b1;
  endfunction

  // some join edge of the window gives the words seen so far
  function automatic bit readback_fits(input readback_t record, input longint high);
    if (high < record.low)
      return 1'b0;
    for (longint edge_index = record.low; edge_index <= high; edge_index++) begin
      logic [127:0] slice;
      if (!join_allowed(edge_index))
        continue;
      if (!slice_at(record.select, edge_index, slice))
        return 1'b1;
      if (words_agree(slice, record.data, record.words_seen))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string readback_window_text(input readback_t record, input longint high);
    string text;
    text = "";
    for (longint edge_index = record.low; edge_index <= high && edge_index < record.low + 40; edge_index++) begin
      logic [127:0] slice;
      if (!join_allowed(edge_index))
        continue;
      if (slice_at(record.select, edge_index, slice))
        text = {text, $sformatf("\n      edge %0d: %032h", edge_index, slice)};
      else
        text = {text, $sformatf("\n      edge %0d: unknown", edge_index)};
    end
    return text;
  endfunction

  task automatic readback_complete(input longint accept_ps);
    readback_completions++;
    model_busy = 1'b0;
    model_done = 1'b1;
    model_data_known = 4'h0;
    if (current_readback < 0)
      return;
    readback_log[current_readback].complete = 1'b1;
    readback_log[current_readback].high = core_edge_from(accept_ps) - 2;
    if (order_open && !order_spoiled)
      readback_log[current_readback].segment = order_segment;
  endtask

  task automatic readback_started(input longint accept_ps);
    readback_t record;
    record.select = model_select;
    record.start_ps = accept_ps;
    record.low = core_edge_from(accept_ps) + 1;
    record.high = NEVER;
    record.data = '0;
    record.words_seen = '0;
    record.complete = 1'b0;
    record.segment = -1;
    record.join_edge = -1;
    record.join_latest = -1;
    record.join_choices = 0;
    readback_log.push_back(record);
    current_readback = readback_log.size() - 1;
    readback_starts_taken++;
    model_busy = 1'b1;
    model_done = 1'b0;
  endtask

  // A data word read while busy may already hold the new slice, and then
  // the read has completed.
  task automatic readback_data_word(input int word, input logic [31:0] seen, input longint accept_ps,
                                    output logic [31:0] expected);
    readback_t record;
    expected = model_data[32 * word +: 32];
    if (current_readback < 0)
      return;
    record = readback_log[current_readback];
    if (model_busy) begin
      if (model_data_known[word] && seen == expected)
        return;
      record.data[32 * word +: 32] = seen;
      record.words_seen[word] = 1'b1;
      if (readback_fits(record, core_edge_from(accept_ps) - 2)) begin
        readback_complete(accept_ps);
      end else begin
        if (!model_data_known[word] && current_readback > 0) begin
          readback_t previous;
          previous = readback_log[current_readback - 1];
          previous.data[32 * word +: 32] = seen;
          previous.words_seen = 4'h0;
          previous.words_seen[word] = 1'b1;
          if (previous.complete && readback_fits(previous, previous.high))
            expected = seen;
        end
        return;
      end
      record = readback_log[current_readback];
    end
    if (model_data_known[word])
      return;
    record.data[32 * word +: 32] = seen;
    record.words_seen[word] = 1'b1;
    if (readback_fits(record, record.high)) begin
      expected = seen;
      model_data[32 * word +: 32] = seen;
      model_data_known[word] = 1'b1;
      readback_log[current_readback] = record;
    end else begin
      report_error($sformatf("READBACK_DATA%0d reads %08h, which no join edge from %0d to %0d gives for %s (words seen %b)%s",
                             word, seen, record.low, record.high, select_text(record.select),
                             record.words_seen, readback_window_text(record, record.high)));
      expected = seen;
      model_data[32 * word +: 32] = seen;
      model_data_known[word] = 1'b1;
      readback_log[current_readback] = record;
    end
  endtask

  // Packets for the read-back registers, judged in acceptance order
  task automatic readback_delivered(input logic [47:0] sent, input logic [47:0] done_packet,
                                    input longint accept_ps, input logic [47:0] seen);
    logic [6:0]  address;
    logic [31:0] data;
    logic [31:0] expected;
    address = sent[38:32];
    data = sent[31:0];
    if (seen[47:32] != done_packet[47:32]) begin
      report_error($sformatf("ring packet mismatch: expected %012h seen %012h", done_packet, seen));
      return;
    end

    // writes
    if (sent[39]) begin
      if (seen[31:0] != data)
        report_error($sformatf("ring write to %02h returned data %08h, not %08h", address, seen[31:0], data));
      if (address == ADDRESS_READBACK_SELECT) begin
        model_select = data & SELECT_MASK;
      end else if (address == ADDRESS_READBACK_START && data[0]) begin
        if (model_busy)
          readback_ignored_starts++;
        else
          readback_started(accept_ps);
      end
      return;
    end

    // reads
    expected = 32'h0;
    if (address == ADDRESS_READBACK_SELECT) begin
      expected = model_select;
    end else if (address == ADDRESS_READBACK_STATUS) begin
      if (model_busy && seen[31:0] == 32'h2)
        readback_complete(accept_ps);
      expected = {30'h0, model_done, model_busy};
    end else if (address >= ADDRESS_READBACK_DATA && address < ADDRESS_READBACK_DATA + 4) begin
      readback_data_word(int'(address - ADDRESS_READBACK_DATA), seen[31:0], accept_ps, expected);
    end
    if (seen[31:0] != expected)
      report_error($sformatf("read of register %02h returned %08h, expected %08h (busy %b done %b)",
                             address, seen[31:0], expected, model_busy, model_done));
  endtask

  task automatic readback_ring_reset();
    model_select = '0;
    model_busy = 1'b0;
    model_done = 1'b0;
    model_data = '0;
    model_data_known = 4'hF;
  endtask


  // ==========================================================================
  // Access order tasks
  // ==========================================================================

  task automatic order_begin();
    order_log.delete();
    order_edges.delete();
    order_open = 1'b1;
    order_spoiled = 1'b0;
    order_spoil_reason = "";
    order_segment++;
    order_start_edge = core_edge + 1;
  endtask

  task automatic order_spoil(input string reason);
    if (order_open && !order_spoiled) begin
      order_spoiled = 1'b1;
      order_spoil_reason = reason;
    end
  endtask

  task automatic order_record(input int kind, input int bank);
    access_t access;
    if (!order_open)
      return;
    access.at_edge = core_edge;
    access.kind = kind;
    access.bank = bank;
    access.observed = -1;
    order_log.push_back(access);
  endtask

  // Carries out the log with the read-backs of solve_joins (ascending) and
  // returns the number of requests, accepted before compare_before, whose
  // read edge differs from the one seen.
  function automatic int order_simulate(input longint compare_before);
    longint last_carry [3];
    int     next_join;
    int     mismatches;
    for (int resource = 0; resource < 3; resource++)
      last_carry[resource] = -1000;
    next_join = 0;
    mismatches = 0;
    solve_first_bad = -1;
    order_predicted.delete();
    solve_carries.delete();
    for (int index = 0; index <= order_log.size(); index++) begin
      longint carry;
      access_t access;
      if (index < order_log.size())
        access = order_log[index];
      while (next_join < solve_joins.size()
             && (index == order_log.size() || solve_joins[next_join] < access.at_edge
                 || (solve_joins[next_join] == access.at_edge && access.kind == ACCESS_REQUEST))) begin
        carry = -1;
        if (solve_resources[next_join] >= 0) begin
          carry = solve_joins[next_join] + 1;
          if (last_carry[solve_resources[next_join]] + 1 > carry)
            carry = last_carry[solve_resources[next_join]] + 1;
          last_carry[solve_resources[next_join]] = carry;
        end
        solve_carries.push_back(carry);
        next_join++;
      end
      if (index == order_log.size())
        break;
      carry = access.at_edge + 1;
      order_predicted.push_back(-1);
      case (access.kind)
        ACCESS_RAY_WRITE: begin
          if (last_carry[0] + 1 > carry)
            carry = last_carry[0] + 1;
          last_carry[0] = carry;
          order_predicted[index] = carry;
        end
        ACCESS_NODE_WRITE: begin
          if (last_carry[1 + access.bank] + 1 > carry)
            carry = last_carry[1 + access.bank] + 1;
          last_carry[1 + access.bank] = carry;
          order_predicted[index] = carry;
        end
        default: begin
          if (last_carry[0] + 1 > carry)
            carry = last_carry[0] + 1;
          if (last_carry[1 + access.bank] + 1 > carry)
            carry = last_carry[1 + access.bank] + 1;
          last_carry[0] = carry;
          last_carry[1 + access.bank] = carry;
          order_predicted[index] = carry;
          if (access.at_edge < compare_before && access.observed != carry) begin
            if (mismatches == 0) begin
              solve_first_bad = index;
              solve_first_model = carry;
            end
            mismatches++;
          end
        end
      endcase
    end
    return mismatches;
  endfunction

  function automatic string order_bad_text();
    access_t access;
    if (solve_first_bad < 0)
      return "";
    access = order_log[solve_first_bad];
    return $sformatf("request accepted at edge %0d for node bank %0d was read at edge %0d, the order model gives %0d",
                     access.at_edge, access.bank, access.observed, solve_first_model);
  endfunction

  // the accesses just before the first mismatch and every mismatch after it
  task automatic order_dump(input longint around);
    int shown;
    shown = 0;
    foreach (solve_joins[index])
      $display("NOTE  %s    read-back joined at edge %0d", test_name, solve_joins[index]);
    foreach (order_log[index])
      if (order_log[index].at_edge >= around - 4 && shown < 24
          && (order_log[index].at_edge <= around + 4
              || (order_log[index].kind == ACCESS_REQUEST && order_predicted[index] != order_log[index].observed))) begin
        shown++;
        $display("NOTE  %s    access at edge %0d: %s bank %0d, read at %0d, model %0d", test_name,
                 order_log[index].at_edge,
                 order_log[index].kind == ACCESS_REQUEST ? "request" :
                 (order_log[index].kind == ACCESS_RAY_WRITE ? "ray write" : "node write"),
                 order_log[index].bank, order_log[index].observed, order_predicted[index]);
      end
  endtask

  // A read-back that joined before the segment began is pre-segment: it
  // took no turn that the segment's requests can see.
  function automatic bit readback_fits_before(input readback_t record, input longint limit);
    if (record.low >= limit)
      return 1'b0;
    return readback_fits(record, limit - 1 < record.high ? limit - 1 : record.high);
  endfunction

  // The readies of every edge of the segment against Interface, section
  // 2.2. At edge L a ready that was high counts an assumed transfer at L in
  // place of any real one: an assumed fill write, when a beat 0 is staged
  // after L, waits for every node access ahead of it, and an assumed ray
  // write for every ray store access ahead of it. Requests accepted before
  // L and not yet read by L stand in the request queue. A beat 0 accepted
  // at L is still in its capture register after L, so the staging seen at
  // L is that left by the transfers up to L - 1.
  task automatic order_check_readies(input string what, input bit report, input longint from_edge,
                                     input longint to_edge, output int misfits);
    int     first;
    int     reported;
    longint quiet_from;
    first = 0;
    reported = 0;
    quiet_from = 0;
    foreach (core_resets[index])
      if (core_resets[index].release_edge + 4 > quiet_from)
        quiet_from = core_resets[index].release_edge + 4;
    for (int position = 1; position + 1 < order_edges.size(); position++) begin
      longint     last;
      longint     node_ahead;
      longint     ray_ahead;
      int         queued;
      bit         fill_late;
      bit         ray_late;
      logic [2:0] expected;
      logic [2:0] seen;
      last = order_edges[position].at_edge;
      if (order_edges[position + 1].at_edge != last + 1 || last + 1 <= quiet_from
          || last + 1 < from_edge || last >= to_edge)
        continue;
      while (first < order_log.size() && order_log[first].at_edge < last - 40)
        first++;
      node_ahead = -1000;
      ray_ahead = -1000;
      queued = 0;
      fill_late = 1'b0;
      ray_late = 1'b0;
      for (int index = first; index < order_log.size() && order_log[index].at_edge < last; index++) begin
        longint carry;
        carry = order_predicted[index];
        case (order_log[index].kind)
          ACCESS_RAY_WRITE: begin
            if (carry > ray_ahead)
              ray_ahead = carry;
            if (carry > last + 1)
              ray_late = 1'b1;
          end
          ACCESS_NODE_WRITE: begin
            if (carry > node_ahead)
              node_ahead = carry;
            if (carry > last + 1)
              fill_late = 1'b1;
          end
          default: begin
            carry = order_log[index].observed;
            if (carry > node_ahead)
              node_ahead = carry;
            if (carry > ray_ahead)
              ray_ahead = carry;
            if (carry > last)
              queued++;
          end
        endcase
      end
      foreach (solve_joins[index])
        if (solve_joins[index] < last && solve_carries[index] >= 0) begin
          if (solve_resources[index] == 0 && solve_carries[index] > ray_ahead)
            ray_ahead = solve_carries[index];
          if (solve_resources[index] > 0 && solve_carries[index] > node_ahead)
            node_ahead = solve_carries[index];
        end
      expected[2] = !(queued >= 2 || (queued == 1 && order_edges[position].readies[2]));
      expected[1] = !fill_late && !(order_edges[position].readies[1] && order_edges[position - 1].staged
                                    && node_ahead + 1 > last + 1);
      expected[0] = !ray_late && !(order_edges[position].readies[0] && ray_ahead + 1 > last + 1);
      seen = order_edges[position + 1].readies;
      if (seen != expected) begin
        if (report && reported < 5) begin
          report_error($sformatf("%s: readies (request, fill, load) %b at edge %0d, the access order gives %b (%0d requests queued, last node access ahead at %0d, last ray store access ahead at %0d)",
                                 what, seen, last + 1, expected, queued, node_ahead, ray_ahead));
          for (int index = position - 2; index <= position + 1; index++)
            if (index >= 0)
              $display("NOTE  %s    edge %0d: readies %b, beat 0 staged after it %b", test_name,
                       order_edges[index].at_edge, order_edges[index].readies, order_edges[index].staged);
          order_dump(last - 2);
        end
        reported++;
      end
      if (report)
        order_readies_checked++;
    end
    misfits = reported;
  endtask

  task automatic order_end(input string what);
    int     records[$];
    int     mismatches;
    int     ready_misfits;
    longint waits_allowed;
    if (!order_open)
      return;
    order_open = 1'b0;
    if (order_spoiled) begin
      order_segments_skipped++;
      $display("NOTE  %s  %s: access order not judged (%s)", test_name, what, order_spoil_reason);
      return;
    end
    foreach (order_log[index])
      if (order_log[index].kind == ACCESS_REQUEST && order_log[index].observed < 0) begin
        report_error($sformatf("%s: request accepted at edge %0d has no result", what, order_log[index].at_edge));
        return;
      end
    foreach (readback_log[index])
      if (readback_log[index].segment == order_segment)
        records.push_back(index);

    // join edges one read-back at a time, each judged by the requests
    // accepted before the next one could join
    solve_joins.delete();
    solve_resources.delete();
    for (int position = 0; position < records.size(); position++) begin
      readback_t record;
      longint    compare_before;
      longint    latency_fits[$];
      longint    full_fits[$];
      longint    ready_fits[$];
      longint    low;
      int        resource;
      record = readback_log[records[position]];
      compare_before = position + 1 < records.size() ? readback_log[records[position + 1]].low : NEVER;
      resource = select_resource(record.select);
      low = record.low < order_start_edge ? order_start_edge : record.low;

      if (record.low < order_start_edge) begin
        int misfits;
        misfits = 1;
        if (order_simulate(compare_before) == 0)
          order_check_readies(what, 1'b0, order_start_edge, compare_before, misfits);
        if (misfits == 0) begin
          latency_fits.push_back(-1);
          if (readback_fits_before(record, order_start_edge))
            full_fits.push_back(-1);
        end
      end
      for (longint edge_index = low; edge_index <= record.high; edge_index++) begin
        if (!join_allowed(edge_index))
          continue;
        solve_joins.push_back(edge_index);
        solve_resources.push_back(resource);
        if (order_simulate(compare_before) == 0) begin
          logic [127:0] slice;
          int           misfits;
          latency_fits.push_back(edge_index);
          order_check_readies(what, 1'b0, low - 2, compare_before, misfits);
          if (!slice_at(record.select, edge_index, slice) || words_agree(slice, record.data, record.words_seen)) begin
            full_fits.push_back(edge_index);
            if (misfits == 0)
              ready_fits.push_back(edge_index);
          end
        end
        void'(solve_joins.pop_back());
        void'(solve_resources.pop_back());
      end

      // The readies pin the join edge further where the latencies leave a
      // choice. Without any such edge the final check reports the readies.
      if (ready_fits.size() > 0)
        full_fits = ready_fits;

      if (latency_fits.size() == 0) begin
        solve_joins.push_back(low);
        solve_resources.push_back(resource);
        void'(order_simulate(compare_before));
        report_error($sformatf("%s: no join edge from %0d to %0d for the read-back of %s fits the request latencies; with edge %0d the %s",
                               what, low, record.high, select_text(record.select), low, order_bad_text()));
        order_dump(low);
        void'(solve_joins.pop_back());
        void'(solve_resources.pop_back());
        readback_log[records[position]].join_edge = -2;
        continue;
      end
      if (record.words_seen != 4'hF)
        report_error($sformatf("%s: read-back of %s judged before its data was read", what, select_text(record.select)));
      if (full_fits.size() == 0) begin
        report_error($sformatf("%s: read-back of %s returned %032h, the slice at none of the join edges that fit the request latencies (first %0d, %0d of them)%s",
                               what, select_text(record.select), record.data, latency_fits[0], latency_fits.size(),
                               readback_window_text(record, record.high)));
        full_fits.push_back(latency_fits[0]);
      end
      readback_log[records[position]].join_edge = full_fits[0];
      readback_log[records[position]].join_latest = full_fits[full_fits.size() - 1];
      readback_log[records[position]].join_choices = full_fits.size();
      if (full_fits.size() == 1)
        order_joins_pinned++;
      if (full_fits[0] >= 0) begin
        solve_joins.push_back(full_fits[0]);
        solve_resources.push_back(resource);
      end
    end

    // every request against the model with the joins found
    mismatches = order_simulate(NEVER);
    order_check_readies(what, 1'b1, 0, NEVER, ready_misfits);
    if (mismatches > 0) begin
      report_error($sformatf("%s: %0d requests read at another edge than the order model gives, first: %s",
                             what, mismatches, order_bad_text()));
      order_dump(order_log[solve_first_bad].at_edge);
    end
    waits_allowed = solve_joins.size() > 0 ? READ_WAIT_READBACK : READ_WAIT_MAX;
    foreach (order_log[index]) begin
      longint wait_cycles;
      if (order_log[index].kind != ACCESS_REQUEST)
        continue;
      order_requests_checked++;
      wait_cycles = order_log[index].observed - order_log[index].at_edge - 1;
      if (wait_cycles > worst_request_wait)
        worst_request_wait = wait_cycles;
      if (wait_cycles > waits_allowed)
        report_error($sformatf("%s: request accepted at edge %0d waited %0d cycles, more than %0d",
                               what, order_log[index].at_edge, wait_cycles, waits_allowed));
    end
    order_segments_checked++;
  endtask


  // ==========================================================================
  // Request choice
  // ==========================================================================

  // A request must have an expected result whichever of the pending writes
  // lands before it is accepted.
  function automatic bit request_checkable(input int ray, input int node);
    int ray_options  [2];
    int node_options [2];
    int ray_count;
    int node_count;
    ray_options[0] = ray_set[ray];
    ray_count = 1;
    if (load_busy && load_slot_held == ray) begin
      ray_options[1] = loaded_content();
      ray_count = 2;
    end
    node_options[0] = node_set[node];
    node_count = 1;
    if ((fill_busy || fill_node_open) && fill_node_slot == node) begin
      node_options[1] = fill_node_content;
      node_count = 2;
    end
    for (int i = 0; i < ray_count; i++)
      for (int j = 0; j < node_count; j++)
        if (pair_lookup(ray_options[i], node_options[j], ray, node) < 0)
          return 1'b0;
    return 1'b1;
  endfunction

  // a ray load carrying another slot's ray leaves contents no pair file holds
  function automatic int loaded_content();
    return load_data_held == load_slot_held ? load_content_held : SET_UNKNOWN;
  endfunction

  function automatic bit recently_presented(input int ray, input int node);
    for (int index = 0; index < 4; index++)
      if (presented_rays[index] == ray || presented_nodes[index] == node)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit pick_request(output int ray, output int node);
    ray = 0;
    node = 0;
    for (int attempt = 0; attempt < 600; attempt++) begin
      int candidate_ray;
      int candidate_node;
      int ray_content;
      int node_content;
      int file;
      int count;
      int line;
      bit hinted;
      hinted = attempt < 24 && request_hint_percent > 0 && chance(request_hint_percent);
      if (hinted && written_ray >= 0 && random_below(2) == 0) begin
        candidate_ray = written_ray;
        ray_content = ray_set[candidate_ray];
        if (ray_content == SET_UNKNOWN)
          continue;
        node_content = random_below(2);
        file = ray_content * 2 + node_content;
        count = int'(ray_line_count[file][candidate_ray]);
        if (count == 0)
          continue;
        line = int'(ray_line_order[file][int'(ray_line_first[file][candidate_ray]) + random_below(count)]);
        candidate_node = int'(pair_node[file][line]);
        if (node_set[candidate_node] != node_content)
          continue;
      end else begin
        if (hinted && written_node >= 0)
          candidate_node = written_node;
        else
          candidate_node = request_node_low + random_below(request_node_high - request_node_low + 1);
        node_content = node_set[candidate_node];
        if (node_content == SET_UNKNOWN)
          continue;
        ray_content = random_below(2);
        file = ray_content * 2 + node_content;
        count = int'(node_line_count[file][candidate_node]);
        if (count == 0)
          continue;
        line = int'(node_line_order[file][int'(node_line_first[file][candidate_node]) + random_below(count)]);
        candidate_ray = int'(pair_ray[file][line]);
        if (ray_set[candidate_ray] != ray_content)
          continue;
      end
      if (candidate_node < request_node_low || candidate_node > request_node_high)
        continue;
      if (candidate_ray < request_ray_low || candidate_ray > request_ray_high)
        continue;
      if (request_distinct && attempt < 400 && recently_presented(candidate_ray, candidate_node))
        continue;
      if (!request_checkable(candidate_ray, candidate_node))
        continue;
      ray = candidate_ray;
      node = candidate_node;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Write choice
  // ==========================================================================

  // Content a last beat leaves in its slot. A last beat with no beat 0
  // staged since the previous last beat or the core reset writes nothing.
  // Otherwise the content is known only when the staged first half and the
  // beat's own half both belong to that slot's node of one set.
  function automatic int written_content(input beat_t beat);
    if (!staged_valid)
      return node_set[beat.slot];
    if (staged_data_slot == beat.slot && beat.data_slot == beat.slot
        && staged_content == beat.content)
      return beat.content;
    return SET_UNKNOWN;
  endfunction

  function automatic int next_content(input int current, input int flip_percent);
    if (current == SET_UNKNOWN)
      return random_below(2);
    if (chance(flip_percent))
      return 1 - current;
    return current;
  endfunction

  function automatic bit pick_load(output int slot, output int content);
    slot = 0;
    content = 0;
    for (int attempt = 0; attempt < 32; attempt++) begin
      int candidate;
      int candidate_content;
      bit keeps;
      if (chance(load_hazard_percent))
        candidate = recent_rays[random_below(RECENT)];
      else
        candidate = load_slot_low + random_below(load_slot_high - load_slot_low + 1);
      if (candidate < load_slot_low || candidate > load_slot_high)
        continue;
      candidate_content = next_content(ray_set[candidate], load_flip_percent);
      keeps = 1'b1;
      if (request_busy && !request_unchecked && request_ray_held == candidate) begin
        load_busy = 1'b1;
        load_slot_held = candidate;
        load_data_held = candidate;
        load_content_held = candidate_content;
        keeps = request_checkable(request_ray_held, request_node_held);
        load_busy = 1'b0;
      end
      if (!keeps)
        continue;
      slot = candidate;
      content = candidate_content;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit pick_fill(output int slot, output int content);
    slot = 0;
    content = 0;
    for (int attempt = 0; attempt < 32; attempt++) begin
      int candidate;
      int candidate_content;
      bit keeps;
      if (chance(fill_hazard_percent))
        candidate = recent_nodes[random_below(RECENT)];
      else
        candidate = fill_slot_low + random_below(fill_slot_high - fill_slot_low + 1);
      if (candidate < fill_slot_low || candidate > fill_slot_high)
        continue;
      candidate_content = next_content(node_set[candidate], fill_flip_percent);
      keeps = 1'b1;
      if (request_busy && !request_unchecked && request_node_held == candidate) begin
        fill_node_open = 1'b1;
        fill_node_slot = candidate;
        fill_node_content = candidate_content;
        keeps = request_checkable(request_ray_held, request_node_held);
        fill_node_open = 1'b0;
      end
      if (!keeps)
        continue;
      slot = candidate;
      content = candidate_content;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  bit          request_gate = 1'b0;
  bit          load_gate = 1'b0;
  bit          fill_gate = 1'b0;

  // one script entry per cycle, so the scripts of all ports stay aligned
  task automatic take_gates();
    if (request_gate_script.size() > 0)
      request_gate = request_gate_script.pop_front();
    else
      request_gate = request_mode == SOURCE_LIST || chance(request_rate);
    if (load_gate_script.size() > 0)
      load_gate = load_gate_script.pop_front();
    else
      load_gate = load_mode == SOURCE_LIST || chance(load_rate);
    if (fill_gate_script.size() > 0)
      fill_gate = fill_gate_script.pop_front();
    else
      fill_gate = fill_mode == SOURCE_LIST || chance(fill_rate);
  endtask

  // ==========================================================================
  // Result checking
  // ==========================================================================

  function automatic bit result_matches(input expected_t entry, input logic [231:0] seen,
                                        input longint delivery_ps, output bit masked, output bit ambiguous);
    logic [231:0] full;
    logic [7:0]   base;
    logic [7:0]   free;
    logic [7:0]   subset;
    full = pair_result[entry.file][entry.line];
    possible_values(CHANGE_TILE, entry.accept_ps, delivery_ps, base, free);
    masked = base != 8'hFF && free == 8'h00;
    ambiguous = free != 8'h00;
    subset = free;
    forever begin
      if (masked_result(full, (base & ~free) | subset) == seen)
        return 1'b1;
      if (subset == 0)
        break;
      subset = (subset - 1) & free;
    end
    return 1'b0;
  endfunction

  // Lanes of any result: the ray slot, every child once, hits first in key order
  function automatic bit result_well_formed(input logic [231:0] seen, input int ray);
    logic [7:0]  children;
    bit          misses_started;
    logic [24:0] previous_key;
    int          previous_child;
    int          previous_miss;
    if (int'(seen[7:0]) != ray)
      return 1'b0;
    children = '0;
    misses_started = 1'b0;
    previous_key = '0;
    previous_child = -1;
    previous_miss = -1;
    for (int lane = 0; lane < 8; lane++) begin
      logic [27:0] value;
      logic [24:0] key;
      value = lane_of(seen, lane);
      if (children[value[26:24]])
        return 1'b0;
      children[value[26:24]] = 1'b1;
      if (value[27]) begin
        if (misses_started)
          return 1'b0;
        key = {value[23] ? {1'b0, ~value[23:0]} : {1'b1, value[23:0]}};
        if (lane > 0 && (key < previous_key || (key == previous_key && int'(value[26:24]) < previous_child)))
          return 1'b0;
        previous_key = key;
        previous_child = int'(value[26:24]);
      end else begin
        if (value[23:0] != 0 || int'(value[26:24]) < previous_miss)
          return 1'b0;
        misses_started = 1'b1;
        previous_miss = int'(value[26:24]);
      end
    end
    return 1'b1;
  endfunction

  task automatic check_result(input logic [231:0] seen, input longint delivery_ps);
    expected_t entry;
    bit        masked;
    bit        ambiguous;
    if (expected_queue.size() == 0) begin
      report_error($sformatf("result with no request outstanding: %s", lanes_text(seen)));
      return;
    end
    entry = expected_queue.pop_front();
    if (order_open && entry.order_segment == order_segment && entry.order_index >= 0)
      order_log[entry.order_index].observed = core_edge - 21;
    if (capture_results) begin
      captured_results.push_back(seen);
      captured_latency.push_back(core_edge - entry.accept_edge);
    end
    if (entry.line < 0) begin
      if (!result_well_formed(seen, entry.ray))
        report_error($sformatf("malformed result for request ray %0d node %0d of unwritten slots: %s",
                               entry.ray, entry.node, lanes_text(seen)));
    end else if (result_matches(entry, seen, delivery_ps, masked, ambiguous)) begin
      total_masked_checks += masked;
      total_ambiguous_checks += ambiguous;
    end else begin
      report_error($sformatf("result mismatch for request ray %0d (set %s) node %0d (set %s) accepted at edge %0d\n      expected %s\n      seen     %s",
                             entry.ray, set_name(entry.file / 2), entry.node, set_name(entry.file % 2),
                             entry.accept_edge, lanes_text(pair_result[entry.file][entry.line]),
                             lanes_text(seen)));
    end
  endtask

  // ==========================================================================
  // Core events and counters
  // ==========================================================================

  task automatic count_event(input int counter, input longint amount, input longint edge_ps);
    logic [7:0] base;
    logic [7:0] free;
    if (amount == 0)
      return;
    possible_values(CHANGE_CONTROL, edge_ps, edge_ps, base, free);
    if (free[1])
      report_error("testbench: core traffic while count_enable is changing");
    else if (base[1])
      bench_count[counter] += amount;
  endtask

  function automatic logic [COUNTERS*32-1:0] packed_counts();
    logic [COUNTERS*32-1:0] counts;
    for (int counter = 0; counter < COUNTERS; counter++)
      counts[32 * counter +: 32] = 32'(bench_count[counter]);
    return counts;
  endfunction

  task automatic remember_request(input int ray, input int node);
    recent_rays[recent_index] = ray;
    recent_nodes[recent_index] = node;
    recent_index = (recent_index + 1) % RECENT;
  endtask

  // ==========================================================================
  // Core reset flush
  // ==========================================================================

  // Every request whose result was not taken by the edge at which the
  // synchronized reset asserts is discarded, and memory contents become
  // unspecified, so every slot must be written again before it is checked.
  task automatic core_reset_flush();
    int window_requests;
    window_requests = 0;
    foreach (expected_queue[index])
      if (core_in_window(expected_queue[index].accept_edge))
        window_requests++;
    flight_discards += expected_queue.size() - window_requests;
    window_discards += window_requests;
    $display("NOTE  %s  core reset acts at edge %0d: %0d requests discarded, %0d of them from the synchronizer window",
             test_name, core_edge, expected_queue.size(), window_requests);
    expected_queue.delete();
    memory_reset_marks();
    order_spoil("core reset");
    refuse_left = 0;
    foreach (ray_set[slot])
      ray_set[slot] = SET_UNKNOWN;
    foreach (node_set[slot])
      node_set[slot] = SET_UNKNOWN;
    for (int counter = 0; counter < COUNTERS; counter++)
      bench_count[counter] = 0;
    for (int index = 0; index < HISTORY; index++)
      count_history[index] = '0;
    request_busy = 1'b0;
    load_busy = 1'b0;
    fill_busy = fill_busy && keep_fill_offer;
    fill_node_open = 1'b0;
    staged_valid = 1'b0;
    result_waiting = 1'b0;
    receiver_previous_valid = 1'b0;
    receiver_previous_handshake = 1'b0;
    for (int port = 0; port < 3; port++) begin
      core_ready_rose[port] = 1'b0;
      core_first_access[port] = 0;
    end
  endtask

  // ==========================================================================
  // Core step, once per core_clk cycle at the falling edge
  // ==========================================================================

  // Inputs change at the falling edge and outputs are read there, so every
  // handshake of the next rising edge is known before it happens.
  task automatic core_step();
    logic         sample_request_ready;
    logic         sample_fill_ready;
    logic         sample_load_ready;
    logic         sample_result_valid;
    logic [231:0] sample_result_data;
    bit           judging;
    bit           in_reset;
    bit           ready_next;
    bit           result_handshake;
    bit           request_handshake;
    bit           fill_handshake;
    bit           load_handshake;
    longint       edge_ps;
    bit           bundle_started;

    core_edge++;
    edge_ps = now_ps() + core_low_ps;
    sample_request_ready = request_ready;
    sample_fill_ready    = node_fill_ready;
    sample_load_ready    = ray_load_ready;
    sample_result_valid  = result_valid;
    sample_result_data   = result_data;
    mapped_edge = core_edge;
    mapped_edge_ps = edge_ps;
    ready_trace[core_edge % 64] = {sample_request_ready, sample_fill_ready, sample_load_ready};

    // reset drive
    if (!core_reset_timed && !core_reset_drive && core_rst_n == 1'b1) begin
      core_reset_t reset;
      core_rst_n = 1'b0;
      core_reset_assert_edge = core_edge;
      core_reset_release_edge = NEVER;
      reset.assert_edge = core_edge;
      reset.release_edge = NEVER;
      core_resets.push_back(reset);
    end else if (!core_reset_timed && core_reset_drive && core_rst_n == 1'b0) begin
      core_rst_n = 1'b1;
      core_reset_release_edge = core_edge;
      if (core_resets.size() > 0)
        core_resets[core_resets.size() - 1].release_edge = core_edge;
    end

    judging  = core_edge >= core_judge_from;
    in_reset = core_in_reset(core_edge);
    if (first_open_edge < 0 && judging && !in_reset && sample_request_ready && sample_fill_ready && sample_load_ready)
      first_open_edge = core_edge;

    // readies and result while in reset
    if (judging && core_ports_closed(core_edge) && (sample_request_ready || sample_fill_ready || sample_load_ready))
      report_error($sformatf("ready high in reset: request %b fill %b load %b",
                             sample_request_ready, sample_fill_ready, sample_load_ready));
    if (judging && expect_ready_high && !(sample_request_ready && sample_fill_ready && sample_load_ready))
      report_error($sformatf("ready low without a reason: request %b fill %b load %b",
                             sample_request_ready, sample_fill_ready, sample_load_ready));
    if (judging && !in_reset && core_edge > core_reset_release_edge + 1) begin
      if (sample_request_ready && !core_ready_rose[0]) begin
        core_ready_rose[0] = 1'b1;
        core_first_access[0] = request_busy ? core_edge : -core_edge;
      end
      if (sample_fill_ready && !core_ready_rose[1]) begin
        core_ready_rose[1] = 1'b1;
        core_first_access[1] = fill_busy ? core_edge : -core_edge;
      end
      if (sample_load_ready && !core_ready_rose[2]) begin
        core_ready_rose[2] = 1'b1;
        core_first_access[2] = load_busy ? core_edge : -core_edge;
      end
    end

    // result receiver
    if (!judging) begin
      ready_next = 1'b0;
    end else begin
      case (receiver_mode)
        RECEIVER_RANDOM: begin
          if (receiver_stall_left > 0) begin
            receiver_stall_left--;
            ready_next = 1'b0;
          end else if (chance(receiver_stall_percent)) begin
            receiver_stall_left = random_below(receiver_stall_longest);
            ready_next = 1'b0;
          end else begin
            ready_next = 1'b1;
          end
        end
        RECEIVER_SCRIPT:
          ready_next = receiver_script.size() > 0 ? receiver_script.pop_front() : 1'b1;
        RECEIVER_AFTER_VALID:
          ready_next = receiver_previous_valid && !receiver_previous_handshake;
        RECEIVER_TRAVERSAL:
          ready_next = traversal_held < traversal_slots && !chance(traversal_throttle);
        default:
          ready_next = 1'b1;
      endcase
    end
    if (judging && refuse_left > 0 && sample_result_valid && !in_reset) begin
      if (refuse_first_edge < 0)
        refuse_first_edge = core_edge;
      ready_next = 1'b0;
      refuse_left--;
    end

    // result port
    if (judging && in_reset && sample_result_valid)
      report_error($sformatf("result_valid high at edge %0d, the synchronized reset asserted at edge %0d; result_ready %b, so the result was %0s",
                             core_edge, core_reset_assert_edge + 1, ready_next, ready_next ? "taken" : "not taken"));
    result_handshake = judging && sample_result_valid && ready_next;
    if (judging && result_waiting && !in_reset) begin
      if (!sample_result_valid)
        report_error("result_valid fell before result_ready");
      else if (sample_result_data != result_waiting_data)
        report_error("result_data changed while waiting for result_ready");
    end
    if (judging && sample_result_valid && !result_waiting && measure_latency_head()) begin
      longint latency;
      latency = core_edge - expected_queue[0].accept_edge;
      latency_samples++;
      if (latency > worst_latency)
        worst_latency = latency;
    end
    if (result_handshake) begin
      check_result(sample_result_data, edge_ps);
      traversal_taken++;
      last_transfer_edge = core_edge;
      total_results++;
      total_hits += hit_lanes(sample_result_data);
      count_event(COUNT_RESULTS, 1, edge_ps);
      count_event(COUNT_HITS, hit_lanes(sample_result_data), edge_ps);
    end
    if (judging && sample_result_valid && !ready_next && !in_reset) begin
      order_spoil("a result was refused");
      total_holds++;
      count_event(COUNT_HOLD, 1, edge_ps);
    end
    result_waiting = judging && sample_result_valid && !ready_next;
    result_waiting_data = sample_result_data;
    receiver_previous_valid = judging && sample_result_valid;
    receiver_previous_handshake = result_handshake;

    if (core_edge == core_reset_assert_edge + 4 && core_reset_assert_edge > 1)
      core_reset_flush();

    // transfers offered at the last edge and not taken may be withdrawn
    if (judging && withdraw_percent > 0) begin
      if (request_busy && request_mode == SOURCE_RANDOM && chance(withdraw_percent))
        request_busy = 1'b0;
      if (load_busy && load_mode == SOURCE_RANDOM && chance(withdraw_percent))
        load_busy = 1'b0;
      if (fill_busy && fill_open_random && chance(withdraw_percent))
        fill_busy = 1'b0;
    end

    // directed bundle
    take_gates();
    bundle_started = 1'b0;
    if (judging && bundle_queue.size() > 0) begin
      bundle_t bundle;
      bundle = bundle_queue[0];
      if ((!bundle.request || (!request_busy && sample_request_ready))
          && (!bundle.load || (!load_busy && sample_load_ready))
          && (!bundle.fill || (!fill_busy && sample_fill_ready))) begin
        void'(bundle_queue.pop_front());
        bundle_edges.push_back(core_edge);
        bundle_started = 1'b1;
        if (bundle.load) begin
          load_busy = 1'b1;
          load_slot_held = bundle.load_slot;
          load_data_held = bundle.load_data_slot;
          load_content_held = bundle.load_content;
        end
        if (bundle.fill) begin
          fill_busy = 1'b1;
          fill_open_random = 1'b0;
          fill_held.slot = bundle.fill_slot;
          fill_held.data_slot = bundle.fill_data_slot;
          fill_held.content = bundle.fill_content;
          fill_held.last = bundle.fill_last;
          if (!bundle.fill_last) begin
            fill_node_slot = bundle.fill_data_slot;
            fill_node_content = bundle.fill_content;
          end else begin
            fill_node_slot = bundle.fill_slot;
            fill_node_content = written_content(fill_held);
          end
        end
        if (bundle.request) begin
          request_busy = 1'b1;
          request_unchecked = bundle.request_unchecked;
          request_ray_held = bundle.request_ray;
          request_node_held = bundle.request_node;
        end
      end
    end

    // ray-load source
    if (judging && !load_busy && !bundle_started) begin
      if (load_mode == SOURCE_LIST && load_list.size() > 0) begin
        if (load_gate) begin
          beat_t item;
          item = load_list.pop_front();
          load_busy = 1'b1;
          load_slot_held = item.slot;
          load_data_held = item.data_slot;
          load_content_held = item.content;
        end
      end else if (load_mode == SOURCE_RANDOM) begin
        if (load_gate) begin
          int slot;
          int content;
          if (pick_load(slot, content)) begin
            load_busy = 1'b1;
            load_slot_held = slot;
            load_data_held = slot;
            load_content_held = content;
          end
        end
      end
    end

    // node-fill source; beat 1 follows beat 0 as the next transfer
    if (judging && !fill_busy && !bundle_started) begin
      if (fill_node_open && fill_open_random) begin
        fill_busy = 1'b1;
        fill_held.slot = fill_node_slot;
        fill_held.data_slot = fill_node_slot;
        fill_held.content = fill_node_content;
        fill_held.last = 1'b1;
      end else if (fill_mode == SOURCE_LIST && fill_list.size() > 0) begin
        if (fill_gate) begin
          fill_held = fill_list.pop_front();
          fill_busy = 1'b1;
          fill_open_random = 1'b0;
          if (!fill_held.last) begin
            fill_node_slot = fill_held.data_slot;
            fill_node_content = fill_held.content;
          end else begin
            fill_node_slot = fill_held.slot;
            fill_node_content = written_content(fill_held);
          end
        end
      end else if (fill_mode == SOURCE_RANDOM && !fill_node_open) begin
        if (fill_gate) begin
          int slot;
          int content;
          if (pick_fill(slot, content)) begin
            fill_busy = 1'b1;
            fill_held.slot = slot;
            fill_held.data_slot = slot;
            fill_held.content = content;
            fill_held.last = 1'b0;
            fill_node_slot = slot;
            fill_node_content = content;
            fill_open_random = 1'b1;
          end
        end
      end
    end

    // pins of the write ports, fixed before the handshakes are booked
    ray_load_valid  = load_busy;
    ray_load_slot   = 8'(load_slot_held);
    ray_load_data   = ray_word(load_data_held, load_content_held);
    node_fill_valid = fill_busy;
    node_fill_slot  = 9'(fill_held.slot);
    node_fill_last  = fill_held.last;
    node_fill_data  = fill_held.last ? node_word(fill_held.data_slot, fill_held.content)[639:320]
                                     : node_word(fill_held.data_slot, fill_held.content)[319:0];
    if (scramble_idle && !load_busy) begin
      ray_load_slot = 8'(next_random());
      ray_load_data = {8{next_random()}};
    end
    if (scramble_idle && !fill_busy) begin
      node_fill_slot = 9'(next_random());
      node_fill_last = 1'(next_random());
      node_fill_data = {10{next_random()}};
    end

    // writes accepted at the coming edge act before its requests
    load_handshake = load_busy && sample_load_ready;
    fill_handshake = fill_busy && sample_fill_ready;
    if (load_handshake || fill_handshake)
      last_transfer_edge = core_edge;
    if (load_handshake) begin
      record_write(MEMORY_RAY, load_slot_held, {384'h0, ray_word(load_data_held, load_content_held)});
      order_record(ACCESS_RAY_WRITE, -1);
      ray_set[load_slot_held] = loaded_content();
      written_ray = load_slot_held;
      load_busy = 1'b0;
      total_loads++;
      count_event(COUNT_LOADS, 1, edge_ps);
      if (measure_rate)
        rate_loads++;
    end
    if (fill_handshake) begin
      fill_busy = 1'b0;
      if (fill_held.last) begin
        if (staged_valid) begin
          record_write(MEMORY_NODE, fill_held.slot,
                       {node_word(fill_held.data_slot, fill_held.content)[639:320],
                        node_word(staged_data_slot, staged_content)[319:0]});
          order_record(ACCESS_NODE_WRITE, fill_held.slot / 256);
        end
        node_set[fill_held.slot] = written_content(fill_held);
        written_node = fill_held.slot;
        fill_node_open = 1'b0;
        staged_valid = 1'b0;
        total_fills++;
        count_event(COUNT_FILLS, 1, edge_ps);
        if (measure_rate)
          rate_fills++;
      end else begin
        fill_node_open = 1'b1;
        staged_valid = 1'b1;
        staged_data_slot = fill_held.data_slot;
        staged_content = fill_held.content;
      end
    end

    // request source
    if (judging && !request_busy && !bundle_started) begin
      if (request_mode == SOURCE_LIST && request_list_ray.size() > 0) begin
        if (request_gate) begin
          request_busy = 1'b1;
          request_unchecked = 1'b0;
          request_ray_held = request_list_ray.pop_front();
          request_node_held = request_list_node.pop_front();
        end
      end else if (request_mode == SOURCE_RANDOM) begin
        if (request_gate) begin
          int ray;
          int node;
          if (pick_request(ray, node)) begin
            request_busy = 1'b1;
            request_unchecked = 1'b0;
            request_ray_held = ray;
            request_node_held = node;
          end else if (allow_unchecked) begin
            request_busy = 1'b1;
            request_unchecked = 1'b1;
            request_ray_held = request_ray_low + random_below(request_ray_high - request_ray_low + 1);
            request_node_held = request_node_low + random_below(request_node_high - request_node_low + 1);
          end else begin
            pick_failures++;
          end
        end
      end
      if (request_busy) begin
        for (int index = 3; index > 0; index--) begin
          presented_rays[index] = presented_rays[index - 1];
          presented_nodes[index] = presented_nodes[index - 1];
        end
        presented_rays[0] = request_ray_held;
        presented_nodes[0] = request_node_held;
      end
    end

    request_valid = request_busy;
    request_ray   = 8'(request_ray_held);
    request_node  = 9'(request_node_held);
    if (scramble_idle && !request_busy) begin
      request_ray  = 8'(next_random());
      request_node = 9'(next_random());
    end
    request_handshake = request_busy && sample_request_ready;
    if (measure_rate) begin
      if (request_busy)
        rate_offered++;
      if (request_handshake) begin
        rate_accepted++;
        rate_idle_run = 0;
      end else begin
        rate_idle_run++;
        if (rate_idle_run > rate_longest_idle)
          rate_longest_idle = rate_idle_run;
      end
    end
    if (request_handshake) begin
      expected_t  entry;
      logic [7:0] base;
      logic [7:0] free;
      last_transfer_edge = core_edge;
      entry.ray         = request_ray_held;
      entry.node        = request_node_held;
      entry.file        = ray_set[entry.ray] * 2 + node_set[entry.node];
      entry.line        = pair_lookup(ray_set[entry.ray], node_set[entry.node], entry.ray, entry.node);
      entry.accept_edge = core_edge;
      entry.accept_ps   = edge_ps;
      entry.measured    = measure_latency;
      entry.order_segment = order_segment;
      entry.order_index = order_open ? order_log.size() : -1;
      order_record(ACCESS_REQUEST, entry.node / 256);
      if (entry.line < 0 && !request_unchecked)
        stop_with_error($sformatf("testbench: request ray %0d node %0d has no expected result", entry.ray, entry.node));
      if (entry.line < 0)
        total_unchecked++;
      possible_values(CHANGE_CONTROL, edge_ps, edge_ps, base, free);
      if (!free[0] && !base[0])
        report_error("request accepted while request_enable is 0");
      expected_queue.push_back(entry);
      remember_request(entry.ray, entry.node);
      request_busy = 1'b0;
      total_requests++;
      count_event(COUNT_REQUESTS, 1, edge_ps);
    end

    if (order_open) begin
      edge_sample_t sample;
      sample.at_edge = core_edge;
      sample.readies = {sample_request_ready, sample_fill_ready, sample_load_ready};
      sample.staged = staged_valid;
      order_edges.push_back(sample);
    end

    for (int index = 0; index < HISTORY - 1; index++)
      count_history[index] = count_history[index + 1];
    count_history[HISTORY - 1] = packed_counts();
    if (snapshot_collecting) begin
      snapshot_candidates.push_back(count_history[HISTORY - 1]);
      snapshot_alive.push_back(1'b1);
    end

    result_ready = ready_next;
  endtask

  function automatic bit measure_latency_head();
    if (expected_queue.size() == 0)
      return 1'b0;
    return expected_queue[0].measured;
  endfunction

  always @(negedge core_clk) begin
    core_step();
    -> core_stepped;
  end

  // ==========================================================================
  // Ring side
  // ==========================================================================

  typedef struct {
    logic [47:0] packet;
    longint      accept_edge;
    int          change_kind;
    int          change_index;
    bit          snapshot;
    int          counter;
    bit          readback;
    logic [47:0] sent;
    longint      accept_ps;
  } ring_expected_t;

  ring_expected_t ring_expected_queue[$];
  logic [47:0]    ring_send_queue[$];

  bit          ring_random_source = 1'b0;
  bit          ring_enable_changes = 1'b0;
  bit          ring_snapshots = 1'b0;
  int          ring_send_rate = 100;
  int          ring_out_ready_percent = 100;
  bit          ring_in_busy = 1'b0;
  logic [47:0] ring_in_held = '0;
  bit          ring_out_waiting = 1'b0;
  logic [47:0] ring_out_waiting_data = '0;
  longint      ring_packets_sent = 0;
  longint      ring_packets_checked = 0;
  longint      ring_discards = 0;
  logic [47:0] ring_after_reset_packet = '0;
  bit          ring_after_reset_pending = 1'b0;

  bit          ring_reset_drive = 1'b0;
  longint      ring_reset_assert_ps = 0;
  longint      ring_reset_assert_edge = 1;
  longint      ring_reset_release_edge = NEVER;
  longint      ring_judge_from = 4;
  bit          ring_ready_rose = 1'b0;
  longint      ring_first_access = 0;

  function automatic bit ring_in_reset(input longint edge_index);
    return edge_index >= ring_reset_assert_edge + 2 && edge_index <= ring_reset_release_edge + 1;
  endfunction

  function automatic bit ring_in_window(input longint edge_index);
    return edge_index == ring_reset_assert_edge || edge_index == ring_reset_assert_edge + 1;
  endfunction

  function automatic bit counter_reads_outstanding();
    foreach (ring_expected_queue[index])
      if (ring_expected_queue[index].counter >= 0)
        return 1'b1;
    if (ring_in_busy && !ring_in_held[40] && ring_in_held[47:41] == 0 && !ring_in_held[39]
        && ring_in_held[38:32] >= ADDRESS_COUNTERS && ring_in_held[38:32] < ADDRESS_COUNTERS + COUNTERS)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [47:0] random_ring_packet();
    int         kind;
    logic [6:0] address;
    kind = random_below(100);
    if (kind < 35) begin
      case (random_below(6))
        0:       address = ADDRESS_CONTROL;
        1:       address = ADDRESS_TILE_ENABLE;
        2:       address = ADDRESS_SNAPSHOT;
        3:       address = 7'(ADDRESS_COUNTERS + random_below(COUNTERS));
        default: address = 7'(3 + random_below(125));
      endcase
      if (address == ADDRESS_SNAPSHOT && random_below(2) == 0)
        address = 7'h7F;
      if (address == ADDRESS_SNAPSHOT && ring_snapshots && !counter_reads_outstanding())
        return ring_packet(0, 1'b0, 1'b1, ADDRESS_SNAPSHOT, next_random());
      return ring_packet(0, 1'b0, 1'b0, address, next_random());
    end
    if (kind < 55)
      return ring_packet(1 + random_below(127), 1'b0, random_below(2) == 1, 7'(random_below(128)), next_random());
    if (kind < 70)
      return ring_packet(random_below(128), 1'b1, random_below(2) == 1, 7'(random_below(128)), next_random());
    if (kind < 78) begin
      address = 7'(3 + random_below(125));
      if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + COUNTERS && random_below(2) == 0)
        address = 7'h20;
      if (address == ADDRESS_READBACK_START)
        address = 7'h23;
      return ring_packet(0, 1'b0, 1'b1, address, next_random());
    end
    if (kind < 89) begin
      logic [1:0] control;
      control = model_control;
      if (ring_enable_changes && random_below(3) == 0)
        control = {1'b1, 1'(random_below(4) != 0)};
      return ring_packet(0, 1'b0, 1'b1, ADDRESS_CONTROL, {30'h0, control});
    end
    begin
      logic [7:0] tiles;
      tiles = model_tile_enable;
      if (ring_enable_changes && random_below(4) == 0)
        tiles = random_below(3) == 0 ? 8'hFF : 8'(next_random());
      return ring_packet(0, 1'b0, 1'b1, ADDRESS_TILE_ENABLE, {24'h0, tiles});
    end
  endfunction

  // The block's handling of one packet, in acceptance order
  task automatic ring_accept(input logic [47:0] packet, input longint edge_ps);
    ring_expected_t entry;
    logic [47:0]    out;
    logic [6:0]     address;
    logic [31:0]    data;
    out = packet;
    address = packet[38:32];
    data = packet[31:0];
    entry.change_kind = CHANGE_NONE;
    entry.change_index = -1;
    entry.snapshot = 1'b0;
    entry.counter = -1;
    entry.readback = !packet[40] && packet[47:41] == 0
                     && address >= ADDRESS_READBACK_SELECT && address <= ADDRESS_READBACK_DATA + 3;
    entry.sent = packet;
    entry.accept_ps = edge_ps;
    if (entry.readback && packet[39] && address == ADDRESS_READBACK_START) begin
      start_accepts++;
      start_accept_ps = edge_ps;
    end
    if (!packet[40] && packet[47:41] != 0) begin
      out[47:41] = packet[47:41] - 7'd1;
    end else if (!packet[40]) begin
      out[40] = 1'b1;
      if (!packet[39]) begin
        out[31:0] = register_value(address);
        if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + COUNTERS)
          entry.counter = int'(address - ADDRESS_COUNTERS);
      end else if (address == ADDRESS_CONTROL && data[1:0] != model_control) begin
        change_t change;
        change.start_ps = edge_ps;
        change.finish_ps = NEVER;
        change.old_value = {6'h0, model_control};
        change.new_value = {6'h0, data[1:0]};
        control_changes.push_back(change);
        entry.change_kind = CHANGE_CONTROL;
        entry.change_index = control_changes.size() - 1;
        model_control = data[1:0];
      end else if (address == ADDRESS_TILE_ENABLE && data[7:0] != model_tile_enable) begin
        change_t change;
        change.start_ps = edge_ps;
        change.finish_ps = NEVER;
        change.old_value = model_tile_enable;
        change.new_value = data[7:0];
        tile_changes.push_back(change);
        entry.change_kind = CHANGE_TILE;
        entry.change_index = tile_changes.size() - 1;
        model_tile_enable = data[7:0];
      end else if (address == ADDRESS_SNAPSHOT) begin
        snapshot_candidates.delete();
        snapshot_alive.delete();
        for (int index = 0; index < HISTORY; index++) begin
          snapshot_candidates.push_back(count_history[index]);
          snapshot_alive.push_back(1'b1);
        end
        snapshot_collecting = 1'b1;
        entry.snapshot = 1'b1;
      end
    end
    entry.packet = out;
    entry.accept_edge = ring_edge;
    ring_expected_queue.push_back(entry);
    ring_packets_sent++;
  endtask

  task automatic ring_delivered(input logic [47:0] seen, input longint loaded_ps);
    ring_expected_t entry;
    if (ring_expected_queue.size() == 0) begin
      report_error($sformatf("ring packet %012h with nothing outstanding", seen));
      return;
    end
    entry = ring_expected_queue.pop_front();
    if (entry.readback) begin
      readback_delivered(entry.sent, entry.packet, entry.accept_ps, seen);
      ring_packets_checked++;
      return;
    end
    if (entry.counter >= 0) begin
      bit any;
      if (seen[47:32] != entry.packet[47:32])
        report_error($sformatf("ring packet mismatch: expected %012h seen %012h (accepted at ring edge %0d)",
                               entry.packet, seen, entry.accept_edge));
      any = 1'b0;
      foreach (snapshot_candidates[index]) begin
        bit fits;
        fits = 1'b0;
        for (int lag = 0; lag <= COUNTER_LAG; lag++)
          if (index >= lag && snapshot_candidates[index - lag][32 * entry.counter +: 32] == seen[31:0])
            fits = 1'b1;
        snapshot_alive[index] = snapshot_alive[index] && fits;
        if (snapshot_alive[index] && !any) begin
          any = 1'b1;
          snapshot_reported = snapshot_candidates[index];
        end
      end
      if (!any)
        report_error($sformatf("counter %0h reads %0d, which fits no single copy edge of the snapshot (counts %0d to %0d)",
                               ADDRESS_COUNTERS + entry.counter, seen[31:0],
                               snapshot_candidates[0][32 * entry.counter +: 32],
                               snapshot_candidates[snapshot_candidates.size() - 1][32 * entry.counter +: 32]));
    end else if (entry.packet != seen) begin
      report_error($sformatf("ring packet mismatch: expected %012h seen %012h (accepted at ring edge %0d)",
                             entry.packet, seen, entry.accept_edge));
      return;
    end
    ring_packets_checked++;
    if (entry.change_kind == CHANGE_CONTROL && control_changes[entry.change_index].finish_ps == NEVER)
      control_changes[entry.change_index].finish_ps = loaded_ps + ENABLE_CYCLES * core_period_ps;
    if (entry.change_kind == CHANGE_TILE && tile_changes[entry.change_index].finish_ps == NEVER)
      tile_changes[entry.change_index].finish_ps = loaded_ps + ENABLE_CYCLES * core_period_ps;
    if (entry.snapshot)
      snapshot_collecting = 1'b0;
  endtask

  // Registers return to their reset values, and every packet still inside
  // the block when the synchronized reset acts is discarded.
  task automatic ring_reset_flush(input longint edge_ps);
    change_t        change;
    longint         finish_ps;
    int             window_packets;
    finish_ps = edge_ps + ENABLE_CYCLES * core_period_ps;
    window_packets = 0;
    foreach (ring_expected_queue[index])
      if (ring_in_window(ring_expected_queue[index].accept_edge))
        window_packets++;
    ring_discards += ring_expected_queue.size();
    $display("NOTE  %s  ring reset acts at ring edge %0d: %0d packets inside the block discarded, %0d of them from the synchronizer window",
             test_name, ring_edge, ring_expected_queue.size(), window_packets);
    if (ring_expected_queue.size() > window_packets + 2)
      report_error("more than two packets were inside the ring stage besides the synchronizer window");
    ring_expected_queue.delete();
    readback_ring_reset();
    foreach (control_changes[index])
      if (control_changes[index].finish_ps == NEVER)
        control_changes[index].finish_ps = finish_ps;
    foreach (tile_changes[index])
      if (tile_changes[index].finish_ps == NEVER)
        tile_changes[index].finish_ps = finish_ps;
    change.start_ps = now_ps() - 2 * RING_PERIOD_PS;
    change.finish_ps = finish_ps;
    change.old_value = {6'h0, model_control};
    change.new_value = 8'h03;
    control_changes.push_back(change);
    change.old_value = model_tile_enable;
    change.new_value = 8'hFF;
    tile_changes.push_back(change);
    model_control = 2'b11;
    model_tile_enable = 8'hFF;
    snapshot_candidates.delete();
    snapshot_alive.delete();
    snapshot_candidates.push_back('0);
    snapshot_alive.push_back(1'b1);
    snapshot_collecting = 1'b0;
    ring_in_busy = 1'b0;
    ring_out_waiting = 1'b0;
    ring_ready_rose = 1'b0;
  endtask

  task automatic ring_step();
    logic        sample_in_ready;
    logic        sample_out_valid;
    logic [47:0] sample_out_data;
    bit          judging;
    bit          in_reset;
    bit          out_ready_next;
    longint      edge_ps;

    ring_edge++;
    edge_ps = now_ps() + RING_PERIOD_PS / 2;
    sample_in_ready  = ring_in_ready;
    sample_out_valid = ring_out_valid;
    sample_out_data  = ring_out_data;

    if (!ring_reset_drive && ring_rst_n == 1'b1) begin
      ring_rst_n = 1'b0;
      ring_reset_assert_edge = ring_edge;
      ring_reset_assert_ps = edge_ps;
      ring_reset_release_edge = NEVER;
    end else if (ring_reset_drive && ring_rst_n == 1'b0) begin
      ring_rst_n = 1'b1;
      ring_reset_release_edge = ring_edge;
    end

    judging  = ring_edge >= ring_judge_from;
    in_reset = ring_in_reset(ring_edge);

    if (judging && in_reset && sample_in_ready)
      report_error("ring_in_ready high in ring reset");
    if (judging && in_reset && sample_out_valid)
      report_error("ring_out_valid high in ring reset");
    if (judging && !in_reset && ring_edge > ring_reset_release_edge + 1 && sample_in_ready && !ring_ready_rose) begin
      ring_ready_rose = 1'b1;
      ring_first_access = ring_in_busy ? ring_edge : -ring_edge;
    end

    // output side
    out_ready_next = judging && chance(ring_out_ready_percent);
    if (judging && ring_out_waiting && !in_reset) begin
      if (!sample_out_valid)
        report_error("ring_out_valid fell before ring_out_ready");
      else if (sample_out_data != ring_out_waiting_data)
        report_error("ring_out_data changed while waiting for ring_out_ready");
    end
    if (judging && sample_out_valid && out_ready_next && !in_reset)
      ring_delivered(sample_out_data, edge_ps - RING_PERIOD_PS);
    ring_out_waiting = judging && sample_out_valid && !out_ready_next && !in_reset;
    ring_out_waiting_data = sample_out_data;

    if (ring_edge == ring_reset_assert_edge + 2 && ring_reset_assert_edge > 1)
      ring_reset_flush(edge_ps);

    // input side
    if (judging && !ring_in_busy) begin
      if (ring_after_reset_pending && in_reset) begin
        ring_in_busy = 1'b1;
        ring_in_held = ring_after_reset_packet;
        ring_after_reset_pending = 1'b0;
      end else if (ring_send_queue.size() > 0) begin
        if (chance(ring_send_rate)) begin
          ring_in_busy = 1'b1;
          ring_in_held = ring_send_queue.pop_front();
        end
      end else if (ring_random_source && chance(ring_send_rate)) begin
        ring_in_busy = 1'b1;
        ring_in_held = random_ring_packet();
      end
    end
    if (ring_in_busy && ring_random_source && withdraw_percent > 0 && chance(withdraw_percent))
      ring_in_busy = 1'b0;
    ring_in_valid = ring_in_busy;
    ring_in_data  = ring_in_busy || !scramble_idle ? ring_in_held : {next_random(), 16'(next_random())};
    if (ring_in_busy && sample_in_ready && judging) begin
      if (in_reset)
        report_error("ring packet accepted in ring reset");
      ring_accept(ring_in_held, edge_ps);
      ring_in_busy = 1'b0;
    end

    ring_out_ready = out_ready_next;
  endtask

  always @(negedge ring_clk) begin
    ring_step();
    -> ring_stepped;
  end

  // ==========================================================================
  // Waiting helpers
  // ==========================================================================

  task automatic core_cycles(input int count);
    repeat (count) @(core_stepped);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(ring_stepped);
  endtask

  task automatic sources_off();
    request_mode = SOURCE_OFF;
    load_mode = SOURCE_OFF;
    fill_mode = SOURCE_OFF;
    request_gate_script.delete();
    load_gate_script.delete();
    fill_gate_script.delete();
  endtask

  function automatic bit core_sources_idle();
    return !request_busy && !load_busy && !fill_busy && !fill_node_open
           && bundle_queue.size() == 0 && request_list_ray.size() == 0
           && load_list.size() == 0 && fill_list.size() == 0
           && (request_mode != SOURCE_RANDOM) && (load_mode != SOURCE_RANDOM)
           && (fill_mode != SOURCE_RANDOM);
  endfunction

  task automatic wait_core_idle(input int timeout, input string what);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 8) begin
      @(core_stepped);
      waited++;
      if (core_sources_idle() && expected_queue.size() == 0 && !result_valid)
        quiet++;
      else
        quiet = 0;
      if (waited > timeout)
        stop_with_error($sformatf("%s: core did not settle within %0d cycles (%0d results outstanding)",
                                  what, timeout, expected_queue.size()));
    end
  endtask

  task automatic wait_writes_done(input int timeout);
    int waited;
    waited = 0;
    while (load_busy || fill_busy || fill_node_open || load_list.size() > 0 || fill_list.size() > 0
           || bundle_queue.size() > 0) begin
      @(core_stepped);
      waited++;
      if (waited > timeout)
        stop_with_error($sformatf("writes not accepted within %0d cycles", timeout));
    end
  endtask

  task automatic wait_bundles_done(input int timeout);
    int waited;
    waited = 0;
    while (bundle_queue.size() > 0 || request_busy || load_busy || fill_busy) begin
      @(core_stepped);
      waited++;
      if (waited > timeout)
        stop_with_error($sformatf("directed transfers not accepted within %0d cycles", timeout));
    end
  endtask

  task automatic wait_ring_idle(input int timeout, input string what);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 2) begin
      @(ring_stepped);
      waited++;
      if (ring_send_queue.size() == 0 && !ring_in_busy && ring_expected_queue.size() == 0
          && !ring_after_reset_pending)
        quiet++;
      else
        quiet = 0;
      if (waited > timeout)
        stop_with_error($sformatf("%s: ring did not drain within %0d ring cycles", what, timeout));
    end
  endtask

  task automatic ring_send(input logic [47:0] packet);
    ring_send_queue.push_back(packet);
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
    ring_send(ring_packet(0, 1'b0, 1'b1, address, data));
  endtask

  task automatic ring_read(input logic [6:0] address);
    ring_send(ring_packet(0, 1'b0, 1'b0, address, 32'hDEAD_0000 | 32'(address)));
  endtask

  // Enables reach the core within four core cycles of the packet leaving
  task automatic ring_write_settled(input logic [6:0] address, input logic [31:0] data);
    ring_write(address, data);
    wait_ring_idle(200, "register write");
    core_cycles(ENABLE_CYCLES + 4);
  endtask

  task automatic snapshot_and_check(input string what);
    bit random_source;
    random_source = ring_random_source;
    ring_random_source = 1'b0;
    wait_ring_idle(400, what);
    ring_write(ADDRESS_SNAPSHOT, 32'h0000_0001);
    wait_ring_idle(400, what);
    for (int counter = 0; counter < COUNTERS; counter++)
      ring_read(7'(ADDRESS_COUNTERS + counter));
    wait_ring_idle(400, what);
    $display("NOTE  %s  %s: counters requests %0d results %0d hits %0d hold %0d fills %0d loads %0d",
             test_name, what, snapshot_reported[31:0], snapshot_reported[63:32], snapshot_reported[95:64],
             snapshot_reported[127:96], snapshot_reported[159:128], snapshot_reported[191:160]);
    ring_random_source = random_source;
  endtask

  // ==========================================================================
  // Loading helpers
  // ==========================================================================

  task automatic queue_rays(input int first, input int count, input int content);
    load_mode = SOURCE_LIST;
    for (int slot = first; slot < first + count; slot++) begin
      beat_t item;
      item.slot = slot;
      item.data_slot = slot;
      item.content = content < 0 ? random_below(2) : content;
      item.last = 1'b1;
      load_list.push_back(item);
    end
  endtask

  task automatic queue_nodes(input int first, input int count, input int content);
    fill_mode = SOURCE_LIST;
    for (int slot = first; slot < first + count; slot++) begin
      beat_t item;
      item.slot = slot;
      item.data_slot = slot;
      item.content = content < 0 ? random_below(2) : content;
      item.last = 1'b0;
      fill_list.push_back(item);
      item.last = 1'b1;
      fill_list.push_back(item);
    end
  endtask

  task automatic load_and_wait(input int timeout);
    wait_writes_done(timeout);
    load_mode = SOURCE_OFF;
    fill_mode = SOURCE_OFF;
  endtask

  function automatic bundle_t empty_bundle();
    bundle_t bundle;
    bundle.request = 1'b0;
    bundle.request_ray = 0;
    bundle.request_node = 0;
    bundle.load = 1'b0;
    bundle.load_slot = 0;
    bundle.load_data_slot = 0;
    bundle.load_content = 0;
    bundle.request_unchecked = 1'b0;
    bundle.fill = 1'b0;
    bundle.fill_slot = 0;
    bundle.fill_data_slot = 0;
    bundle.fill_content = 0;
    bundle.fill_last = 1'b0;
    return bundle;
  endfunction

  task automatic push_bundle(input bit request, input int ray, input int node,
                             input bit load, input int load_content,
                             input bit fill, input bit fill_last, input int fill_content);
    bundle_t bundle;
    bundle = empty_bundle();
    bundle.request = request;
    bundle.request_ray = ray;
    bundle.request_node = node;
    bundle.load = load;
    bundle.load_slot = ray;
    bundle.load_data_slot = ray;
    bundle.load_content = load_content;
    bundle.fill = fill;
    bundle.fill_slot = node;
    bundle.fill_data_slot = node;
    bundle.fill_content = fill_content;
    bundle.fill_last = fill_last;
    bundle_queue.push_back(bundle);
  endtask

  task automatic push_fill_beat(input int port_slot, input int data_slot, input int content, input bit last);
    bundle_t bundle;
    bundle = empty_bundle();
    bundle.fill = 1'b1;
    bundle.fill_slot = port_slot;
    bundle.fill_data_slot = data_slot;
    bundle.fill_content = content;
    bundle.fill_last = last;
    bundle_queue.push_back(bundle);
  endtask

  task automatic push_unchecked_request(input int ray, input int node);
    bundle_t bundle;
    bundle = empty_bundle();
    bundle.request = 1'b1;
    bundle.request_ray = ray;
    bundle.request_node = node;
    bundle.request_unchecked = 1'b1;
    bundle_queue.push_back(bundle);
  endtask

  // first pair of two files with different results, from a slot range
  function automatic bit find_shared_pair(input int file_one, input int file_two, input int skip,
                                          input int node_low, input int node_high,
                                          output int ray, output int node);
    int found;
    found = 0;
    ray = 0;
    node = 0;
    for (int line = 0; line < PAIR_LINES; line++) begin
      int candidate_ray;
      int candidate_node;
      int other;
      candidate_ray = int'(pair_ray[file_one][line]);
      candidate_node = int'(pair_node[file_one][line]);
      if (candidate_node < node_low || candidate_node > node_high)
        continue;
      other = int'(pair_line[file_two][candidate_ray][candidate_node]);
      if (other < 0 || pair_result[file_two][other] == pair_result[file_one][line])
        continue;
      if (found == skip) begin
        ray = candidate_ray;
        node = candidate_node;
        return 1'b1;
      end
      found++;
    end
    return 1'b0;
  endfunction

  function automatic int expected_file_of_last();
    return expected_queue.size() > 0 ? expected_queue[expected_queue.size() - 1].file : -1;
  endfunction

  // ==========================================================================
  // Start and end of every run
  // ==========================================================================

  task automatic initialise();
    foreach (ray_set[slot])
      ray_set[slot] = SET_UNKNOWN;
    foreach (node_set[slot])
      node_set[slot] = SET_UNKNOWN;
    for (int counter = 0; counter < COUNTERS; counter++)
      bench_count[counter] = 0;
    for (int index = 0; index < HISTORY; index++)
      count_history[index] = '0;
    snapshot_candidates.delete();
    snapshot_alive.delete();
    snapshot_candidates.push_back('0);
    snapshot_alive.push_back(1'b1);
    for (int index = 0; index < RECENT; index++) begin
      recent_rays[index] = 0;
      recent_nodes[index] = 0;
    end
    for (int index = 0; index < 4; index++) begin
      presented_rays[index] = -1;
      presented_nodes[index] = -1;
    end
    for (int port = 0; port < 3; port++) begin
      core_ready_rose[port] = 1'b0;
      core_first_access[port] = 0;
    end
    fill_held.slot = 0;
    fill_held.data_slot = 0;
    fill_held.content = 0;
    fill_held.last = 1'b0;
  endtask

  task automatic start_run();
    core_reset_drive = 1'b0;
    ring_reset_drive = 1'b0;
    core_cycles(12);
    core_reset_drive = 1'b1;
    ring_cycles(4);
    ring_reset_drive = 1'b1;
    ring_cycles(4);
    core_cycles(4);
    if (!request_ready || !node_fill_ready || !ray_load_ready)
      stop_with_error("core readies did not rise after reset");
    if (!ring_in_ready)
      stop_with_error("ring_in_ready did not rise after reset");
  endtask

  task automatic finish_run();
    sources_off();
    receiver_mode = receiver_mode == RECEIVER_AFTER_VALID ? RECEIVER_AFTER_VALID : RECEIVER_READY;
    wait_core_idle(3000, "final drain");
    core_cycles(30);
    if (result_valid)
      report_error("result offered with no request outstanding");
    ring_random_source = 1'b0;
    wait_ring_idle(400, "final ring drain");
    snapshot_and_check("final counters");
    $display("NOTE  %s  requests %0d results %0d hit lanes %0d fills %0d loads %0d hold cycles %0d ring packets %0d",
             test_name, total_requests, total_results, total_hits, total_fills, total_loads,
             total_holds, ring_packets_checked);
    $display("NOTE  %s  results checked under a tile mask %0d, under an enable change %0d, for unwritten slots %0d",
             test_name, total_masked_checks, total_ambiguous_checks, total_unchecked);
    if (pick_failures > 0)
      $display("NOTE  %s  %0d cycles found no checkable request", test_name, pick_failures);
    if (readback_completions > 0)
      $display("NOTE  %s  %0d read-backs completed, %0d STARTs ignored while busy", test_name,
               readback_completions, readback_ignored_starts);
    $display("FIGURE cycles %0d", core_edge);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL  %s  %0d errors", test_name, error_count);
    $finish;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    queue_rays(0, 256, SET_A);
    queue_nodes(0, 64, SET_A);
    queue_nodes(256, 64, SET_A);
    load_and_wait(2000);

    // uncontended peak
    request_mode = SOURCE_RANDOM;
    request_rate = 100;
    request_distinct = 1'b1;
    receiver_mode = RECEIVER_READY;
    measure_latency = 1'b1;
    rate_offered = 0;
    rate_accepted = 0;
    measure_rate = 1'b1;
    expect_ready_high = 1'b1;
    core_cycles(1500);
    expect_ready_high = 1'b0;
    measure_rate = 1'b0;
    measure_latency = 1'b0;
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE tests_per_kcycle %0d", (rate_accepted * 1000 + rate_offered / 2) / rate_offered);
    if (latency_samples == 0)
      report_error("no latency measured in the peak phase");
    if (worst_latency > LATENCY_BOUND)
      report_error($sformatf("latency %0d cycles, beyond the bound of %0d", worst_latency, LATENCY_BOUND));
    else if (worst_latency != LATENCY_CYCLES)
      report_error($sformatf("uncontended latency %0d cycles, not the stated %0d", worst_latency, LATENCY_CYCLES));
    if (rate_accepted != rate_offered)
      report_error($sformatf("uncontended peak: %0d of %0d offered requests accepted, not one per cycle",
                             rate_accepted, rate_offered));

    // traversal with fills and ray loads between requests
    fill_mode = SOURCE_RANDOM;
    fill_rate = 12;
    fill_slot_low = 0;
    fill_slot_high = NODE_SLOTS - 1;
    fill_hazard_percent = 10;
    load_mode = SOURCE_RANDOM;
    load_rate = 4;
    load_hazard_percent = 10;
    request_hint_percent = 20;
    rate_offered = 0;
    rate_accepted = 0;
    measure_rate = 1'b1;
    core_cycles(2500);
    measure_rate = 1'b0;
    $display("FIGURE sustained_tests_per_kcycle %0d", (rate_accepted * 1000 + rate_offered / 2) / rate_offered);
  endtask

  // ==========================================================================
  // Run: back-pressure
  // ==========================================================================

  task automatic run_backpressure();
    scramble_idle = 1'b1;
    queue_rays(0, 128, SET_A);
    queue_nodes(0, 64, SET_A);
    queue_nodes(256, 64, SET_A);
    load_and_wait(2000);

    // Episodes of 26 cycles open with one bubble, so each stall finds the
    // bubble at another pipeline stage. A fill and a ray load to recently
    // read slots are offered just before each stall.
    request_mode = SOURCE_RANDOM;
    request_rate = 100;
    request_distinct = 1'b1;
    request_hint_percent = 30;
    receiver_mode = RECEIVER_SCRIPT;
    fill_mode = SOURCE_RANDOM;
    fill_rate = 0;
    fill_hazard_percent = 80;
    fill_slot_low = 0;
    fill_slot_high = NODE_SLOTS - 1;
    load_mode = SOURCE_RANDOM;
    load_rate = 0;
    load_hazard_percent = 80;
    for (int stall = 1; stall <= 6; stall++) begin
      for (int offset = 0; offset < 26; offset++) begin
        for (int cycle = 0; cycle < 26; cycle++) begin
          request_gate_script.push_back(cycle != 0);
          receiver_script.push_back((cycle - offset + 26) % 26 >= stall);
          fill_gate_script.push_back(cycle == (offset + 23) % 26);
          load_gate_script.push_back(cycle == (offset + 25) % 26 || cycle == (offset + stall) % 26);
        end
        core_cycles(26);
      end
    end

    // random stalls of 1 to 6 cycles with hazards
    request_gate_script.delete();
    fill_gate_script.delete();
    load_gate_script.delete();
    receiver_mode = RECEIVER_RANDOM;
    receiver_stall_percent = 15;
    receiver_stall_longest = 6;
    fill_rate = 15;
    load_rate = 15;
    core_cycles(1000);

    // a receiver that raises ready one cycle after valid
    sources_off();
    receiver_mode = RECEIVER_READY;
    wait_core_idle(400, "drain before the late receiver");
    receiver_mode = RECEIVER_AFTER_VALID;
    request_mode = SOURCE_RANDOM;
    for (int burst = 0; burst < 6; burst++) begin
      for (int cycle = 0; cycle < 40; cycle++)
        request_gate_script.push_back(cycle < (burst < 3 ? 1 : 12));
    end
    for (int cycle = 0; cycle < 120; cycle++)
      request_gate_script.push_back(1'b1);
    core_cycles(6 * 40 + 120);
    request_mode = SOURCE_OFF;
    request_gate_script.delete();
    wait_core_idle(1000, "late receiver");
    receiver_mode = RECEIVER_READY;
  endtask

  // ==========================================================================
  // Run: read and write collisions
  // ==========================================================================

  function automatic logic [231:0] with_ray_slot(input logic [231:0] result, input int ray);
    logic [231:0] moved;
    moved = result;
    moved[7:0] = 8'(ray);
    return moved;
  endfunction

  function automatic string ray_data_name(input logic [231:0] seen, input logic [231:0] original,
                                          input logic [231:0] first_load, input logic [231:0] second_load);
    if (seen == original)
      return "the ray original both loads";
    if (seen == first_load)
      return "W0's ray";
    if (seen == second_load)
      return "W1's ray";
    return "no known ray";
  endfunction

  // Ray loads W0 and W1 of one slot, each accepted with a request to that
  // slot (R0 at edge e, R1 at edge e + 1). The slot held a third ray original.
  task automatic check_load_request_pairs();
    int           ray;
    int           node;
    int           donor;
    int           donor_line;
    logic [231:0] original;
    logic [231:0] first_load;
    logic [231:0] second_load;
    longint       alone;
    longint       waits [2];
    bit           found;

    found = 1'b0;
    for (int skip = 0; skip < 40 && !found; skip++) begin
      if (!find_shared_pair(0, 2, skip, 0, NODE_SLOTS - 1, ray, node))
        break;
      original = pair_result[0][pair_line[0][ray][node]];
      first_load = pair_result[2][pair_line[2][ray][node]];
      for (int line = int'(node_line_first[0][node]);
           line < int'(node_line_first[0][node]) + int'(node_line_count[0][node]) && !found; line++) begin
        donor_line = int'(node_line_order[0][line]);
        donor = int'(pair_ray[0][donor_line]);
        second_load = with_ray_slot(pair_result[0][donor_line], ray);
        found = donor != ray && second_load != original && second_load != first_load;
      end
    end
    if (!found)
      stop_with_error("arbitration case: no slot with three rays giving three results");

    queue_rays(ray, 1, SET_A);
    queue_rays(donor, 1, SET_A);
    queue_nodes(node, 1, SET_A);
    load_and_wait(100);
    wait_core_idle(200, "arbitration case setup");

    // uncontended latency of the same request
    captured_results.delete();
    captured_latency.delete();
    capture_results = 1'b1;
    push_bundle(1'b1, ray, node, 1'b0, 0, 1'b0, 1'b0, 0);
    wait_bundles_done(100);
    wait_core_idle(200, "arbitration case, lone request");
    alone = captured_latency[0];

    // W0 with R0, then W1 carrying the donor's ray with R1
    captured_results.delete();
    captured_latency.delete();
    bundle_edges.delete();
    push_bundle(1'b1, ray, node, 1'b1, SET_B, 1'b0, 1'b0, 0);
    push_bundle(1'b1, ray, node, 1'b1, SET_A, 1'b0, 1'b0, 0);
    bundle_queue[1].load_data_slot = donor;
    bundle_queue[1].request_unchecked = 1'b1;
    wait_bundles_done(100);
    wait_core_idle(200, "arbitration case");
    capture_results = 1'b0;
    if (bundle_edges[1] != bundle_edges[0] + 1)
      report_error($sformatf("arbitration case: W1 and R1 accepted at edge %0d, not the edge after W0 and R0 (%0d)",
                             bundle_edges[1], bundle_edges[0]));
    if (captured_results[0] != first_load)
      report_error($sformatf("arbitration case: R0 saw %s, not W0's ray\n      seen %s",
                             ray_data_name(captured_results[0], original, first_load, second_load),
                             lanes_text(captured_results[0])));
    if (captured_results[1] != second_load)
      report_error($sformatf("arbitration case: R1 saw %s, not W1's ray\n      seen %s",
                             ray_data_name(captured_results[1], original, first_load, second_load),
                             lanes_text(captured_results[1])));
    for (int index = 0; index < 2; index++)
      waits[index] = captured_latency[index] - alone;
    $display("NOTE  %s  arbitration case: ray %0d node %0d, W1 from ray %0d, R0 and R1 at edges %0d and %0d, latency %0d and %0d against %0d alone",
             test_name, ray, node, donor, bundle_edges[0], bundle_edges[1],
             captured_latency[0], captured_latency[1], alone);
    $display("FIGURE arbitration_wait_first_cycles %0d", waits[0]);
    $display("FIGURE arbitration_wait_second_cycles %0d", waits[1]);
    for (int index = 0; index < 2; index++)
      if (waits[index] > READ_WAIT_MAX)
        report_error($sformatf("arbitration case: R%0d waited %0d cycles, more than %0d",
                               index, waits[index], READ_WAIT_MAX));
    queue_rays(ray, 1, SET_A);
    load_and_wait(100);
  endtask

  task automatic run_collisions();
    int ray;
    int node;
    int seen_file;

    scramble_idle = 1'b1;
    queue_rays(0, 64, SET_A);
    queue_nodes(0, 32, SET_A);
    queue_nodes(256, 32, SET_A);
    load_and_wait(2000);
    wait_core_idle(400, "collisions setup");
    order_begin();

    // A, L and the last beat of F at one edge: A reads both new words
    for (int pair = 0; pair < 3; pair++) begin
      if (!find_shared_pair(0, 3, pair, 0, NODE_SLOTS - 1, ray, node))
        stop_with_error("no pair of files aa and bb with different results");
      queue_rays(ray, 1, SET_A);
      queue_nodes(node, 1, SET_A);
      load_and_wait(100);

      bundle_edges.delete();
      push_bundle(1'b1, ray, node, 1'b0, 0, 1'b1, 1'b0, SET_B);
      push_bundle(1'b1, ray, node, 1'b1, SET_B, 1'b1, 1'b1, SET_B);
      wait_bundles_done(100);
      seen_file = expected_file_of_last();
      if (bundle_edges[0] + 1 != bundle_edges[1])
        $display("NOTE  %s  R8 case: first beat and triple were not at consecutive edges", test_name);
      if (seen_file != 3)
        report_error($sformatf("R8: request with ray load and last fill beat at one edge read file %0d, not bb", seen_file));
      $display("NOTE  %s  R8 pair %0d: ray %0d node %0d, request, ray load and last fill beat at edge %0d",
               test_name, pair, ray, node, bundle_edges[1]);

      // A one edge before L and F reads the old words
      queue_rays(ray, 1, SET_A);
      queue_nodes(node, 1, SET_A);
      load_and_wait(100);
      push_bundle(1'b0, ray, node, 1'b0, 0, 1'b1, 1'b0, SET_B);
      push_bundle(1'b1, ray, node, 1'b0, 0, 1'b0, 1'b0, 0);
      push_bundle(1'b0, ray, node, 1'b1, SET_B, 1'b1, 1'b1, SET_B);
      push_bundle(1'b1, ray, node, 1'b0, 0, 1'b0, 1'b0, 0);
      wait_bundles_done(100);
      wait_core_idle(200, "R8 case");
    end

    // requests to one node around its last fill beat, and to one ray
    // around its load, at every offset from three before to three after
    for (int pair = 0; pair < 4; pair++) begin
      int content;
      if (!find_shared_pair(0, 1, pair, 0, NODE_SLOTS - 1, ray, node))
        stop_with_error("no pair of files aa and ab with different results");
      queue_rays(ray, 1, SET_A);
      queue_nodes(node, 1, SET_A);
      load_and_wait(100);
      content = SET_A;
      for (int offset = -3; offset <= 3; offset++) begin
        content = 1 - content;
        push_bundle(1'b0, ray, node, 1'b0, 0, 1'b1, 1'b0, content);
        for (int position = -3; position <= 3; position++)
          push_bundle(1'b1, ray, node, 1'b0, 0, position == offset, 1'b1, content);
        wait_bundles_done(200);
      end
    end
    for (int pair = 0; pair < 4; pair++) begin
      int content;
      if (!find_shared_pair(0, 2, pair, 0, NODE_SLOTS - 1, ray, node))
        stop_with_error("no pair of files aa and ba with different results");
      queue_rays(ray, 1, SET_A);
      queue_nodes(node, 1, SET_A);
      load_and_wait(100);
      content = SET_A;
      for (int offset = -3; offset <= 3; offset++) begin
        content = 1 - content;
        for (int position = -3; position <= 3; position++)
          push_bundle(1'b1, ray, node, position == offset, content, 1'b0, 1'b0, 0);
        wait_bundles_done(200);
      end
    end
    wait_core_idle(200, "collision offsets");

    // fill port corner cases: the slot of beat 0 is ignored, a second beat 0
    // replaces the first, and a beat 1 with no beat 0 since the last beat 1
    // writes nothing
    if (!find_shared_pair(0, 1, 4, 0, NODE_SLOTS - 1, ray, node))
      stop_with_error("no pair of files aa and ab with different results");
    queue_rays(ray, 1, SET_A);
    queue_nodes(node, 1, SET_A);
    load_and_wait(100);
    push_fill_beat((node + 1) % NODE_SLOTS, node, SET_B, 1'b0);
    push_fill_beat(node, node, SET_B, 1'b1);
    push_bundle(1'b1, ray, node, 1'b0, 0, 1'b0, 1'b0, 0);
    push_fill_beat((node + 7) % NODE_SLOTS, (node + 7) % NODE_SLOTS, SET_B, 1'b0);
    push_fill_beat(node, node, SET_A, 1'b0);
    push_fill_beat(node, node, SET_A, 1'b1);
    push_bundle(1'b1, ray, node, 1'b0, 0, 1'b0, 1'b0, 0);
    push_bundle(1'b1, ray, node, 1'b0, 0, 1'b0, 1'b0, 0);
    push_fill_beat(node, node, SET_A, 1'b1);
    push_bundle(1'b1, ray, node, 1'b0, 0, 1'b0, 1'b0, 0);
    push_fill_beat(node, node, SET_B, 1'b1);
    push_bundle(1'b1, ray, node, 1'b0, 0, 1'b0, 1'b0, 0);
    wait_bundles_done(200);
    queue_nodes(node, 1, SET_A);
    load_and_wait(100);
    push_bundle(1'b1, ray, node, 1'b0, 0, 1'b0, 1'b0, 0);
    wait_bundles_done(100);
    wait_core_idle(200, "fill port corner cases");

    check_load_request_pairs();
    check_fill_beside_other_bank();

    // 256-ray load burst against peak requests
    request_mode = SOURCE_RANDOM;
    request_rate = 100;
    request_distinct = 1'b0;
    core_cycles(40);
    queue_rays(0, 256, -1);
    rate_offered = 0;
    rate_accepted = 0;
    rate_loads = 0;
    rate_longest_idle = 0;
    rate_idle_run = 0;
    measure_rate = 1'b1;
    while (load_list.size() > 0 || load_busy)
      core_cycles(1);
    measure_rate = 1'b0;
    $display("NOTE  %s  ray-load burst: %0d loads and %0d requests in %0d cycles, longest request gap %0d",
             test_name, rate_loads, rate_accepted, rate_offered, rate_longest_idle);
    $display("FIGURE load_burst_tests_per_kcycle %0d", (rate_accepted * 1000) / rate_offered);
    if (rate_accepted * 1000 < rate_offered * 500)
      report_error($sformatf("ray-load burst: request rate %0d per 1000 cycles, below half",
                             (rate_accepted * 1000) / rate_offered));
    if (rate_longest_idle > 3)
      report_error($sformatf("ray-load burst: requests stopped for %0d cycles", rate_longest_idle));

    // node-fill burst into bank 0 against peak requests to bank 0
    request_node_low = 0;
    request_node_high = 255;
    queue_nodes(0, 64, -1);
    rate_offered = 0;
    rate_accepted = 0;
    rate_fills = 0;
    rate_longest_idle = 0;
    rate_idle_run = 0;
    measure_rate = 1'b1;
    while (fill_list.size() > 0 || fill_busy || fill_node_open)
      core_cycles(1);
    measure_rate = 1'b0;
    $display("NOTE  %s  node-fill burst: %0d nodes and %0d requests in %0d cycles, longest request gap %0d",
             test_name, rate_fills, rate_accepted, rate_offered, rate_longest_idle);
    if (rate_accepted * 1000 < rate_offered * 500)
      report_error($sformatf("node-fill burst: request rate %0d per 1000 cycles, below half",
                             (rate_accepted * 1000) / rate_offered));
    if (rate_longest_idle > 3)
      report_error($sformatf("node-fill burst: requests stopped for %0d cycles", rate_longest_idle));
    request_node_low = 0;
    request_node_high = NODE_SLOTS - 1;
    sources_off();
    wait_core_idle(400, "collision bursts");
    order_end("collisions");
    $display("NOTE  %s  access order: %0d requests read at the edges the order model gives, worst wait %0d cycles, readies of %0d edges checked",
             test_name, order_requests_checked, worst_request_wait, order_readies_checked);

    check_capture_at_fall();

    request_mode = SOURCE_RANDOM;
    request_rate = 100;

    // random hazards: writes to slots just read, requests to slots just written
    fill_mode = SOURCE_RANDOM;
    fill_rate = 30;
    fill_hazard_percent = 70;
    load_mode = SOURCE_RANDOM;
    load_rate = 30;
    load_hazard_percent = 70;
    request_hint_percent = 60;
    receiver_mode = RECEIVER_RANDOM;
    receiver_stall_percent = 5;
    core_cycles(600);
  endtask

  // ==========================================================================
  // Run: floating-point edge cases
  // ==========================================================================

  task automatic check_vector_lane(input int ray, input int node, input logic [27:0] lane_zero,
                                   input bit hit_only, input string what);
    int          line;
    logic [27:0] value;
    line = int'(pair_line[0][ray][node]);
    if (line < 0)
      stop_with_error($sformatf("%s: ray %0d node %0d missing from pairs_aa", what, ray, node));
    value = lane_of(pair_result[0][line], 0);
    if (hit_only ? value[27:24] != lane_zero[27:24] : value != lane_zero)
      report_error($sformatf("%s: model vector gives %s", what, lanes_text(pair_result[0][line])));
  endtask

  task automatic check_vector_child(input int ray, input int node, input int child,
                                    input logic [23:0] distance, input string what);
    int line;
    line = int'(pair_line[0][ray][node]);
    if (line < 0)
      stop_with_error($sformatf("%s: ray %0d node %0d missing from pairs_aa", what, ray, node));
    for (int lane = 0; lane < 8; lane++) begin
      logic [27:0] value;
      value = lane_of(pair_result[0][line], lane);
      if (int'(value[26:24]) == child && value != {1'b1, 3'(child), distance})
        report_error($sformatf("%s: model vector gives %s", what, lanes_text(pair_result[0][line])));
    end
  endtask

  task automatic run_floating_point();
    // zero-direction and rounding cases in set a: the first is one hit, child 0, entry 9.0
    check_vector_lane(0, 0, {1'b1, 3'd0, 24'h411000}, 1'b0, "R2 zero direction");
    for (int lane = 1; lane < 8; lane++)
      if (lane_of(pair_result[0][pair_line[0][0][0]], lane) != {1'b0, 3'(lane), 24'h0})
        report_error("R2 zero direction: model vector has more than one hit");
    check_vector_lane(1, 1, {1'b1, 3'd0, 24'h0}, 1'b1, "R3 case 1");
    check_vector_lane(2, 2, {1'b1, 3'd0, 24'h0}, 1'b1, "R3 case 2");
    check_vector_lane(3, 3, {1'b1, 3'd0, 24'h0}, 1'b1, "R3 case 3");
    check_vector_lane(4, 4, {1'b1, 3'd0, 24'h0}, 1'b1, "R3 case 1 mirrored");

    // finite reciprocal 2^120 with node exponent 10, scale beyond FP24
    check_vector_child(31, 20, 0, 24'h3F8000, "scale overflow");
    check_vector_child(32, 21, 0, 24'h3F8000, "scale overflow, negative direction");
    check_vector_child(33, 20, 0, 24'h3F8000, "scale overflow, tmax +inf");
    check_vector_child(34, 20, 0, 24'h000000, "scale overflow, x alone bounds");
    check_vector_child(31, 22, 0, 24'h400000, "scale overflow, positive entry position");
    check_vector_child(35, 22, 0, 24'h400000, "scale overflow, entry at tmax");
    check_vector_child(31, 23, 2, 24'h3A8000, "scale overflow, tiny entry");

    queue_rays(0, EDGE_RAYS, SET_A);
    queue_nodes(0, EDGE_NODES, SET_A);
    load_and_wait(400);

    // every pair of the edge rays and edge nodes, twice, the second time under back-pressure
    request_mode = SOURCE_LIST;
    for (int pass = 0; pass < 2; pass++)
      for (int ray = 0; ray < EDGE_RAYS; ray++)
        for (int node = 0; node < EDGE_NODES; node++) begin
          request_list_ray.push_back(ray);
          request_list_node.push_back(node);
        end
    receiver_mode = RECEIVER_READY;
    core_cycles(EDGE_RAYS * EDGE_NODES + 10);
    receiver_mode = RECEIVER_RANDOM;
    receiver_stall_percent = 10;
    while (request_list_ray.size() > 0)
      core_cycles(1);
  endtask

  // ==========================================================================
  // Run: core reset alone
  // ==========================================================================

  task automatic core_traffic_on();
    request_mode = SOURCE_RANDOM;
    request_rate = 100;
    request_distinct = 1'b0;
    request_hint_percent = 20;
    fill_mode = SOURCE_RANDOM;
    fill_rate = 100;
    fill_slot_low = 0;
    fill_slot_high = 127;
    fill_hazard_percent = 30;
    load_mode = SOURCE_RANDOM;
    load_rate = 100;
    load_slot_low = 0;
    load_slot_high = 255;
    load_hazard_percent = 30;
  endtask

  task automatic report_first_access(input string what);
    string names [3];
    names[0] = "request";
    names[1] = "node fill";
    names[2] = "ray load";
    for (int port = 0; port < 3; port++) begin
      if (!core_ready_rose[port])
        report_error($sformatf("%s: %s ready did not rise after reset", what, names[port]));
      else if (core_first_access[port] < 0)
        report_error($sformatf("%s: %s had no transfer offered when ready rose", what, names[port]));
      else if (core_first_access[port] > core_reset_release_edge + 4)
        report_error($sformatf("%s: %s ready rose at edge %0d, later than three edges after the synchronized reset ended",
                               what, names[port], core_first_access[port]));
      else
        $display("NOTE  %s  %s: %s ready rose and took a transfer at edge %0d (reset released for edge %0d)",
                 test_name, what, names[port], core_first_access[port], core_reset_release_edge);
    end
  endtask

  // A reset between the beats of a fill of node 5 leaves beat 1 waiting at
  // the port. Beat 1 is accepted after the reset and must write nothing.
  task automatic check_reset_between_beats();
    localparam int SLOT = 5;
    int           ray;
    int           line;
    longint       taken_edge;
    logic [231:0] all_miss;

    // a ray with a hit on node 5 of set b; node 5 of set a has no valid child
    ray = -1;
    for (int index = 0; index < int'(node_line_count[1][SLOT]) && ray < 0; index++) begin
      line = int'(node_line_order[1][int'(node_line_first[1][SLOT]) + index]);
      if (hit_lanes(pair_result[1][line]) > 0)
        ray = int'(pair_ray[1][line]);
    end
    if (ray < 0)
      stop_with_error("reset between beats: no ray of set a with a hit on node 5 of set b");
    all_miss = masked_result(pair_result[1][line], 8'h00);

    sources_off();
    receiver_mode = RECEIVER_READY;
    wait_core_idle(400, "reset between beats");
    queue_rays(ray, 1, SET_A);
    queue_nodes(SLOT, 1, SET_B);
    load_and_wait(100);
    push_bundle(1'b1, ray, SLOT, 1'b0, 0, 1'b0, 1'b0, 0);
    wait_bundles_done(100);
    wait_core_idle(200, "reset between beats, node A");

    // beat 0 of node B, then the core reset with beat 1 offered throughout
    push_fill_beat(SLOT, SLOT, SET_A, 1'b0);
    wait_bundles_done(100);
    core_cycles(2);
    core_reset_drive = 1'b0;
    while (node_fill_ready)
      core_cycles(1);
    keep_fill_offer = 1'b1;
    fill_busy = 1'b1;
    fill_open_random = 1'b0;
    fill_held.slot = SLOT;
    fill_held.data_slot = SLOT;
    fill_held.content = SET_A;
    fill_held.last = 1'b1;
    core_cycles(8);
    if (!fill_busy)
      report_error("testbench: beat 1 was taken while the core was in reset");

    // This bench's memory models keep their words through a core reset, so
    // node 5 still holds node A unless beat 1 writes it.
    node_set[SLOT] = SET_B;
    core_reset_drive = 1'b1;
    while (fill_busy && core_edge < core_reset_release_edge + 20)
      core_cycles(1);
    keep_fill_offer = 1'b0;
    taken_edge = last_transfer_edge;
    if (fill_busy)
      report_error("reset between beats: beat 1 was not accepted after the reset");
    else
      $display("NOTE  %s  reset between beats: beat 1 accepted at edge %0d, reset released for edge %0d",
               test_name, taken_edge, core_reset_release_edge);

    queue_rays(ray, 1, SET_A);
    load_and_wait(100);
    captured_results.delete();
    captured_latency.delete();
    capture_results = 1'b1;
    push_bundle(1'b1, ray, SLOT, 1'b0, 0, 1'b0, 1'b0, 0);
    wait_bundles_done(100);
    wait_core_idle(200, "reset between beats, after the lone beat 1");
    if (captured_results[0] != pair_result[1][line])
      report_error($sformatf("reset between beats: node 5 was written by a beat 1 without its beat 0\n      expected %s\n      seen     %s",
                             lanes_text(pair_result[1][line]), lanes_text(captured_results[0])));

    // node B sent again from its first beat
    queue_nodes(SLOT, 1, SET_A);
    load_and_wait(100);
    push_unchecked_request(ray, SLOT);
    wait_bundles_done(100);
    wait_core_idle(200, "reset between beats, node B");
    capture_results = 1'b0;
    if (captured_results[1] != all_miss)
      report_error($sformatf("reset between beats: node B not seen after its full fill\n      expected %s\n      seen     %s",
                             lanes_text(all_miss), lanes_text(captured_results[1])));
  endtask

  // The core_rst_n pulse is placed in picoseconds from a falling edge, so it
  // can start and end at any phase of core_clk. A pulse that spans k rising
  // edges gives a synchronized reset of k cycles (D = A + k), and one that
  // spans none is never sampled.
  task automatic check_reset_at_hold();
    localparam int PLAN_LEAD = 4;
    localparam int STREAM    = 36;
    int fill_nodes  [4];
    int node_probes [4];
    int load_rays   [4];
    int ray_probes  [4];
    int saved_ray_set  [RAY_SLOTS];
    int saved_node_set [NODE_SLOTS];
    int leads [3];
    int width_percents [3];
    int trials_by_length [3];
    int trial;

    leads = '{0, 1, 3};
    width_percents = '{60, 100, 140};

    // probe pairs: one ray whose result shows the node of the fill, one node
    // whose result shows the ray of the load
    for (int index = 0; index < 4; index++) begin
      bit found;
      found = 1'b0;
      for (int skip = index / 2; skip < 40 && !found; skip++)
        if (find_shared_pair(0, 1, skip, index % 2 == 0 ? 0 : 256, index % 2 == 0 ? 255 : NODE_SLOTS - 1,
                             node_probes[index], fill_nodes[index])
            && find_shared_pair(0, 2, skip + index, 0, NODE_SLOTS - 1, load_rays[index], ray_probes[index]))
          found = load_rays[index] != node_probes[index] && ray_probes[index] != fill_nodes[index];
      if (!found)
        stop_with_error("reset at the hold: no probe pairs of files aa and ab, and aa and ba");
    end
    for (int length = 0; length < 3; length++)
      trials_by_length[length] = 0;

    sources_off();
    receiver_mode = RECEIVER_READY;
    wait_core_idle(400, "reset at the hold");
    queue_rays(0, 64, SET_A);
    queue_nodes(0, 32, SET_A);
    queue_nodes(256, 32, SET_A);
    load_and_wait(400);
    core_reset_timed = 1'b1;

    trial = 0;
    foreach (leads[lead_index])
      foreach (width_percents[width_index])
        for (int phase = 0; phase < 8; phase++) begin
          int           ray;
          int           node;
          int           hold_lead;
          int           sampled_edges;
          int           node_probe;
          int           ray_probe;
          longint       phase_ps;
          longint       width_ps;
          longint       assert_edge;
          longint       release_edge;
          longint       hold_edge;
          longint       results_before;
          longint       requests_at_release;
          longint       requests_after;
          bit           acted;
          bundle_t      bundle;
          string        what;
          logic [231:0] node_seen;
          logic [231:0] ray_seen;
          logic [231:0] old_node;
          logic [231:0] new_node;
          logic [231:0] old_ray;
          logic [231:0] new_ray;

          ray = load_rays[trial % 4];
          node = fill_nodes[trial % 4];
          node_probe = node_probes[trial % 4];
          ray_probe = ray_probes[trial % 4];
          hold_lead = leads[lead_index];
          phase_ps = (2 * phase + 1) * core_period_ps / 16;
          width_ps = width_percents[width_index] * core_period_ps / 100;
          sampled_edges = int'((phase_ps + width_ps) / core_period_ps);
          acted = sampled_edges > 0;
          trials_by_length[sampled_edges]++;

          // old words in place, beat 0 of the new node staged
          queue_rays(ray, 1, SET_A);
          queue_rays(node_probe, 1, SET_A);
          queue_nodes(node, 1, SET_A);
          queue_nodes(ray_probe, 1, SET_A);
          load_and_wait(100);
          push_fill_beat(node, node, SET_B, 1'b0);
          wait_bundles_done(100);

          // one request per cycle, so a result is offered at every edge
          request_list_ray.delete();
          request_list_node.delete();
          for (int step = 0; step < PAIR_LINES && request_list_ray.size() < STREAM; step++) begin
            int line;
            int stream_ray;
            int stream_node;
            line = (trial * 97 + step) % PAIR_LINES;
            stream_ray = int'(pair_ray[0][line]);
            stream_node = int'(pair_node[0][line]);
            if (stream_ray != ray && stream_node != node
                && ray_set[stream_ray] == SET_A && node_set[stream_node] == SET_A) begin
              request_list_ray.push_back(stream_ray);
              request_list_node.push_back(stream_node);
            end
          end
          if (request_list_ray.size() < STREAM)
            stop_with_error("testbench: reset at the hold found too few resident pairs");
          results_before = total_results;
          request_mode = SOURCE_LIST;
          while (total_results == results_before)
            core_cycles(1);

          // pulse placed from here: A is the edge after the first one that samples it low
          assert_edge = core_edge + PLAN_LEAD + 1;
          release_edge = assert_edge + sampled_edges;
          hold_edge = assert_edge - hold_lead;
          what = $sformatf("reset at the hold (first refusal at A - %0d, pulse of %0d ps starting %0d ps after a rising edge, D = A + %0d)",
                           hold_lead, width_ps, phase_ps, sampled_edges);
          saved_ray_set = ray_set;
          saved_node_set = node_set;
          fork
            begin
              #(real'(PLAN_LEAD * core_period_ps - core_high_ps + phase_ps) / 1000.0);
              core_rst_n = 1'b0;
              #(real'(width_ps) / 1000.0);
              core_rst_n = 1'b1;
            end
          join_none
          if (acted) begin
            core_reset_t reset;
            core_reset_assert_edge = assert_edge - 1;
            core_reset_release_edge = release_edge - 1;
            reset.assert_edge = core_reset_assert_edge;
            reset.release_edge = core_reset_release_edge;
            core_resets.push_back(reset);
          end

          // refusal from the hold edge, transfers at the edge after it
          bundle = empty_bundle();
          bundle.request = 1'b1;
          bundle.request_ray = ray;
          bundle.request_node = node;
          bundle.request_unchecked = 1'b1;
          bundle.load = 1'b1;
          bundle.load_slot = ray;
          bundle.load_data_slot = ray;
          bundle.load_content = SET_B;
          bundle.fill = 1'b1;
          bundle.fill_slot = node;
          bundle.fill_data_slot = node;
          bundle.fill_content = SET_B;
          bundle.fill_last = 1'b1;
          bundle_edges.delete();
          requests_at_release = 0;
          while (core_edge < assert_edge + 8) begin
            core_cycles(1);
            if (core_edge == hold_edge - 1) begin
              receiver_mode = RECEIVER_SCRIPT;
              receiver_script.delete();
              repeat (int'(assert_edge + 8 - hold_edge) + 1)
                receiver_script.push_back(1'b0);
            end
            if (core_edge == hold_edge) begin
              if (!result_valid || result_ready)
                report_error($sformatf("%s: no result refused at edge %0d", what, hold_edge));
              bundle_queue.push_back(bundle);
            end
            if (core_edge == assert_edge) begin
              captured_results.delete();
              captured_latency.delete();
              capture_results = 1'b1;
            end
            if (core_edge == release_edge)
              requests_at_release = total_requests;

            // The bench's flush at A + 3 forgets every slot. The macros keep
            // their words, so the stream's slots are known again.
            if (acted && core_edge == assert_edge + 3) begin
              ray_set = saved_ray_set;
              node_set = saved_node_set;
              ray_set[ray] = SET_UNKNOWN;
              node_set[node] = SET_UNKNOWN;
            end
          end

          // transfers and readies
          if (bundle_edges.size() != 1 || bundle_edges[0] != hold_edge + 1)
            report_error($sformatf("%s: request, ray load and fill beat 1 not accepted at edge %0d, at which the readies fall",
                                   what, hold_edge + 1));
          if (acted) begin
            for (longint edge_index = assert_edge + 2; edge_index <= release_edge + 2; edge_index++)
              if (ready_trace[edge_index % 64] != 3'b000)
                report_error($sformatf("%s: readies (request, fill, load) %b at edge %0d, inside A + 2 to D + 2",
                                       what, ready_trace[edge_index % 64], edge_index));
            if (ready_trace[(release_edge + 3) % 64] != 3'b111)
              report_error($sformatf("%s: readies (request, fill, load) %b at edge %0d, the first cycle after the reset",
                                     what, ready_trace[(release_edge + 3) % 64], release_edge + 3));
          end

          // the stream runs out, then two requests read the slots of the writes
          receiver_mode = RECEIVER_READY;
          receiver_script.delete();
          while (request_list_ray.size() > 0 || request_busy)
            core_cycles(1);
          ray_set[ray] = SET_UNKNOWN;
          node_set[node] = SET_UNKNOWN;
          push_unchecked_request(node_probe, node);
          push_unchecked_request(ray, ray_probe);
          wait_core_idle(300, what);
          capture_results = 1'b0;

          // results after the reset
          if (acted) begin
            requests_after = total_requests - requests_at_release;
            if (captured_results.size() != requests_after)
              report_error($sformatf("%s: %0d results after edge A, for %0d requests accepted after edge D",
                                     what, captured_results.size(), requests_after));
          end

          // The writes at the hold were discarded by the reset, or carried
          // out after the release when the pulse was never sampled.
          old_node = pair_result[0][int'(pair_line[0][node_probe][node])];
          new_node = pair_result[1][int'(pair_line[1][node_probe][node])];
          old_ray = pair_result[0][int'(pair_line[0][ray][ray_probe])];
          new_ray = pair_result[2][int'(pair_line[2][ray][ray_probe])];
          node_seen = '0;
          ray_seen = '0;
          if (captured_results.size() >= 2) begin
            node_seen = captured_results[captured_results.size() - 2];
            ray_seen = captured_results[captured_results.size() - 1];
          end
          if (acted && node_seen != old_node)
            report_error($sformatf("%s: node %0d holds %s after the reset, so the fill beat 1 accepted at edge %0d reached its macro\n      seen %s",
                                   what, node, node_seen == new_node ? "the new node" : "neither the old nor the new node",
                                   hold_edge + 1, lanes_text(node_seen)));
          if (acted && ray_seen != old_ray)
            report_error($sformatf("%s: ray %0d holds %s after the reset, so the ray load accepted at edge %0d reached its macro\n      seen %s",
                                   what, ray, ray_seen == new_ray ? "the new ray" : "neither the old nor the new ray",
                                   hold_edge + 1, lanes_text(ray_seen)));
          if (!acted && node_seen != new_node)
            report_error($sformatf("%s: with no reset, node %0d does not hold the node of the fill beat 1 accepted at edge %0d\n      seen %s",
                                   what, node, hold_edge + 1, lanes_text(node_seen)));
          if (!acted && ray_seen != new_ray)
            report_error($sformatf("%s: with no reset, ray %0d does not hold the ray loaded at edge %0d\n      seen %s",
                                   what, ray, hold_edge + 1, lanes_text(ray_seen)));
          trial++;
        end

    core_reset_timed = 1'b0;
    $display("NOTE  %s  reset at the hold: %0d trials, synchronized reset of 0, 1 and 2 cycles in %0d, %0d and %0d",
             test_name, trial, trials_by_length[0], trials_by_length[1], trials_by_length[2]);
  endtask

  task automatic run_core_reset();
    queue_rays(0, 128, SET_A);
    queue_nodes(0, 64, SET_A);
    load_and_wait(1000);
    ring_random_source = 1'b1;
    ring_snapshots = 1'b1;
    ring_send_rate = 100;
    ring_out_ready_percent = 80;

    // long reset with every valid held, and a snapshot taken inside it
    core_traffic_on();
    allow_unchecked = 1'b1;
    receiver_mode = RECEIVER_READY;
    core_cycles(200);
    core_reset_drive = 1'b0;
    core_cycles(3);
    ring_random_source = 1'b0;
    wait_ring_idle(100, "ring before snapshot in reset");
    ring_write(ADDRESS_SNAPSHOT, 32'h1);
    wait_ring_idle(100, "snapshot in reset");
    if (!core_in_reset(core_edge))
      report_error("testbench: snapshot left core reset");
    for (int counter = 0; counter < COUNTERS; counter++)
      ring_read(7'(ADDRESS_COUNTERS + counter));
    ring_random_source = 1'b1;
    core_cycles(10);
    core_reset_drive = 1'b1;
    core_cycles(30);
    report_first_access("long reset");
    core_cycles(200);

    // one-cycle reset under back-pressure, so held registers must reset
    receiver_mode = RECEIVER_RANDOM;
    receiver_stall_percent = 20;
    core_cycles(60);
    core_reset_drive = 1'b0;
    core_cycles(1);
    core_reset_drive = 1'b1;
    core_cycles(30);
    report_first_access("one-cycle reset");
    core_cycles(150);

    // reset of a few cycles with the result port ready
    receiver_mode = RECEIVER_READY;
    core_cycles(40);
    core_reset_drive = 1'b0;
    core_cycles(4);
    core_reset_drive = 1'b1;
    core_cycles(30);
    report_first_access("short reset");
    core_cycles(150);
    $display("NOTE  %s  %0d in-flight requests cleared, %0d window requests unanswered",
             test_name, flight_discards, window_discards);

    allow_unchecked = 1'b0;
    ring_random_source = 1'b0;
    check_reset_between_beats();
    check_reset_at_hold();
  endtask

  // ==========================================================================
  // Run: ring reset alone
  // ==========================================================================

  task automatic ring_reset_pulse(input int cycles, input string what);
    ring_after_reset_packet = ring_packet(0, 1'b0, 1'b0, ADDRESS_CONTROL, 32'h5A5A_0000);
    ring_after_reset_pending = 1'b1;
    ring_reset_drive = 1'b0;
    ring_cycles(cycles);
    ring_reset_drive = 1'b1;
    ring_cycles(6);
    if (!ring_ready_rose)
      report_error($sformatf("%s: ring_in_ready did not rise after reset", what));
    else if (ring_first_access < 0)
      report_error($sformatf("%s: no ring packet offered when ring_in_ready rose", what));
    else if (ring_first_access > ring_reset_release_edge + 3)
      report_error($sformatf("%s: ring_in_ready rose at ring edge %0d, later than two edges after the synchronized reset ended",
                             what, ring_first_access));
    else
      $display("NOTE  %s  %s: ring_in_ready rose and took a packet at ring edge %0d (reset released for ring edge %0d)",
               test_name, what, ring_first_access, ring_reset_release_edge);
  endtask

  task automatic run_ring_reset();
    queue_rays(0, 64, SET_A);
    queue_nodes(0, 32, SET_A);
    load_and_wait(400);

    core_traffic_on();
    fill_rate = 10;
    load_rate = 10;
    receiver_mode = RECEIVER_RANDOM;
    receiver_stall_percent = 10;
    ring_random_source = 1'b1;
    ring_snapshots = 1'b1;
    ring_send_rate = 100;
    ring_out_ready_percent = 100;
    ring_cycles(40);
    ring_reset_pulse(3, "three-cycle ring reset");
    ring_cycles(30);
    ring_reset_pulse(1, "one-cycle ring reset");
    ring_cycles(30);

    // non-default registers come back to their reset values
    sources_off();
    receiver_mode = RECEIVER_READY;
    ring_random_source = 1'b0;
    wait_core_idle(600, "core before register reset check");
    wait_ring_idle(200, "ring before register reset check");
    ring_write(ADDRESS_CONTROL, 32'h1);
    ring_write(ADDRESS_TILE_ENABLE, 32'h3C);
    ring_read(ADDRESS_CONTROL);
    ring_read(ADDRESS_TILE_ENABLE);
    wait_ring_idle(200, "register writes");
    ring_reset_pulse(2, "ring reset with registers changed");
    ring_read(ADDRESS_TILE_ENABLE);
    ring_read(ADDRESS_CONTROL);
    for (int counter = 0; counter < COUNTERS; counter++)
      ring_read(7'(ADDRESS_COUNTERS + counter));
    wait_ring_idle(200, "reads after ring reset");
    core_cycles(2 * ENABLE_CYCLES);

    // the core sees the reset enables again
    request_mode = SOURCE_RANDOM;
    core_cycles(200);
  endtask

  // ==========================================================================
  // Run: register ring
  // ==========================================================================

  task automatic run_registers();
    // every address after reset
    ring_out_ready_percent = 100;
    for (int address = 0; address < 128; address++)
      ring_read(7'(address));
    wait_ring_idle(300, "reads after reset");

    // writes, read back, with back-pressure on the ring output
    ring_out_ready_percent = 60;
    ring_send_rate = 70;
    ring_write(ADDRESS_TILE_ENABLE, 32'h0000_00A5);
    ring_read(ADDRESS_TILE_ENABLE);
    ring_write(ADDRESS_TILE_ENABLE, 32'h0000_00FF);
    ring_read(ADDRESS_TILE_ENABLE);
    ring_write(ADDRESS_CONTROL, 32'h0000_0003);
    ring_read(ADDRESS_CONTROL);
    ring_read(ADDRESS_SNAPSHOT);
    for (int address = 3; address < 128; address += 9) begin
      ring_write(7'(address), 32'hFFFF_FFFF);
      ring_read(7'(address));
    end
    ring_write(7'(ADDRESS_COUNTERS + COUNT_REQUESTS), 32'h1234_5678);
    ring_read(7'(ADDRESS_COUNTERS + COUNT_REQUESTS));

    // packets for other blocks and done packets pass unchanged but for hop
    for (int hop = 1; hop < 128; hop = hop * 2 + 1) begin
      ring_send(ring_packet(hop, 1'b0, 1'b1, ADDRESS_CONTROL, 32'h0));
      ring_send(ring_packet(hop, 1'b0, 1'b1, ADDRESS_TILE_ENABLE, 32'h0));
      ring_send(ring_packet(hop, 1'b0, 1'b0, ADDRESS_CONTROL, 32'hCAFE_0000 + 32'(hop)));
      ring_send(ring_packet(hop, 1'b1, 1'b1, ADDRESS_CONTROL, 32'h0));
      ring_send(ring_packet(hop, 1'b1, 1'b0, 7'(hop), 32'hBEEF_0000 + 32'(hop)));
    end
    ring_send(ring_packet(0, 1'b1, 1'b1, ADDRESS_CONTROL, 32'h0));
    ring_send(ring_packet(0, 1'b1, 1'b1, ADDRESS_TILE_ENABLE, 32'h0));
    ring_read(ADDRESS_CONTROL);
    ring_read(ADDRESS_TILE_ENABLE);
    wait_ring_idle(600, "forwarding");
    ring_out_ready_percent = 100;
    ring_send_rate = 100;

    // read-back registers: select bits, write-only and read-only registers
    ring_write(ADDRESS_READBACK_SELECT, 32'hFFFF_FFFF);
    ring_read(ADDRESS_READBACK_SELECT);
    ring_read(ADDRESS_READBACK_START);
    ring_write(ADDRESS_READBACK_STATUS, 32'hFFFF_FFFF);
    ring_read(ADDRESS_READBACK_STATUS);
    for (int word = 0; word < 4; word++) begin
      ring_write(7'(ADDRESS_READBACK_DATA + word), 32'hFFFF_FFFF);
      ring_read(7'(ADDRESS_READBACK_DATA + word));
    end
    ring_write(ADDRESS_READBACK_SELECT, 32'h0000_0000);
    ring_read(ADDRESS_READBACK_SELECT);
    wait_ring_idle(300, "read-back registers");

    // counters against the bench's own counts
    queue_rays(0, 64, SET_A);
    queue_nodes(0, 32, SET_A);
    queue_nodes(256, 32, SET_A);
    load_and_wait(400);
    wait_core_idle(400, "read-back through the ring");
    begin
      int record;
      readback_start(select_word(MEMORY_NODE, 260, 4));
      readback_finish("read-back through the ring", record);
      expect_slice(record, current_slice(select_word(MEMORY_NODE, 260, 4)), "read-back through the ring");
      readback_start(select_word(MEMORY_RAY, 63, 1));
      readback_finish("read-back through the ring", record);
      expect_slice(record, current_slice(select_word(MEMORY_RAY, 63, 1)), "read-back through the ring");
      ring_read(ADDRESS_READBACK_STATUS);
      ring_read(ADDRESS_READBACK_SELECT);
      wait_ring_idle(300, "read-back through the ring");
    end
    request_mode = SOURCE_RANDOM;
    request_rate = 80;
    receiver_mode = RECEIVER_RANDOM;
    receiver_stall_percent = 10;
    core_cycles(300);
    sources_off();
    wait_core_idle(400, "traffic before snapshot");
    snapshot_and_check("counters after traffic");

    // count_enable off: traffic is not counted
    receiver_mode = RECEIVER_READY;
    ring_write_settled(ADDRESS_CONTROL, 32'h1);
    request_mode = SOURCE_RANDOM;
    fill_mode = SOURCE_RANDOM;
    fill_rate = 20;
    load_mode = SOURCE_RANDOM;
    load_rate = 20;
    load_slot_high = 63;
    fill_slot_high = 63;
    receiver_mode = RECEIVER_RANDOM;
    core_cycles(150);
    sources_off();
    wait_core_idle(400, "uncounted traffic");
    receiver_mode = RECEIVER_READY;
    ring_write_settled(ADDRESS_CONTROL, 32'h3);
    snapshot_and_check("counters after uncounted traffic");

    // request_enable off: requests wait with valid high, then resume
    request_mode = SOURCE_RANDOM;
    core_cycles(50);
    ring_write_settled(ADDRESS_CONTROL, 32'h2);
    begin
      longint accepted_before;
      accepted_before = total_requests;
      core_cycles(60);
      if (total_requests != accepted_before)
        report_error("requests accepted with request_enable 0");
      if (!request_busy)
        report_error("testbench: no request offered while request_enable was 0");
    end
    ring_write_settled(ADDRESS_CONTROL, 32'h3);
    begin
      longint accepted_before;
      accepted_before = total_requests;
      core_cycles(30);
      if (total_requests < accepted_before + 20)
        report_error("requests did not resume after request_enable returned to 1");
    end
    sources_off();
    wait_core_idle(400, "request_enable");

    // tile enables: a disabled tile reports its child as a miss
    begin
      logic [7:0] patterns [6];
      patterns[0] = 8'hFE;
      patterns[1] = 8'h7F;
      patterns[2] = 8'hA5;
      patterns[3] = 8'h5A;
      patterns[4] = 8'h00;
      patterns[5] = 8'hFF;
      for (int index = 0; index < 6; index++) begin
        longint masked_before;
        masked_before = total_masked_checks;
        ring_write_settled(ADDRESS_TILE_ENABLE, {24'h0, patterns[index]});
        request_mode = SOURCE_RANDOM;
        request_rate = 100;
        core_cycles(80);
        sources_off();
        wait_core_idle(400, "tile enable pattern");
        if (patterns[index] != 8'hFF && patterns[index] != 8'h00 && total_masked_checks == masked_before)
          report_error("testbench: no result checked under a tile-enable pattern");
      end
    end

    // mid-traffic enable changes: requests in flight may see either value
    request_mode = SOURCE_RANDOM;
    receiver_mode = RECEIVER_RANDOM;
    for (int index = 0; index < 6; index++) begin
      ring_write(ADDRESS_TILE_ENABLE, {24'h0, 8'(next_random())});
      core_cycles(40);
    end
    ring_write(ADDRESS_TILE_ENABLE, 32'hFF);
    wait_ring_idle(200, "tile enables mid-traffic");
    core_cycles(40);
  endtask


  // ==========================================================================
  // Run: traversal unit with reserved result space
  // ==========================================================================

  typedef struct {
    int     ready_edge;
    int     fill_ticket;
    int     fill_slot;
    int     fill_content;
  } traversal_entry_t;

  // request to a node of bank 0, which this run never fills
  task automatic traversal_request_resident();
    int node;
    int count;
    int line;
    for (int attempt = 0; attempt < 100; attempt++) begin
      node = random_below(256);
      count = int'(node_line_count[0][node]);
      if (count == 0)
        continue;
      line = int'(node_line_order[0][int'(node_line_first[0][node]) + random_below(count)]);
      request_list_ray.push_back(int'(pair_ray[0][line]));
      request_list_node.push_back(node);
      return;
    end
    stop_with_error("traversal: no resident node with a pair line");
  endtask

  task automatic run_traversal();
    traversal_entry_t buffer[$];
    int      outstanding;
    longint  taken_seen;
    int      fills_sent;
    int      next_fill_slot;
    longint  follow_fill;
    longint  follow_resident;
    longint  finished;
    longint  started_cycles;
    longint  started_requests;
    longint  fills_before;

    queue_rays(0, 256, SET_A);
    queue_nodes(0, 256, SET_A);
    load_and_wait(2000);
    fills_before = total_fills;

    request_mode = SOURCE_LIST;
    fill_mode = SOURCE_LIST;
    receiver_mode = RECEIVER_TRAVERSAL;
    outstanding = 0;
    taken_seen = traversal_taken;
    fills_sent = 0;
    next_fill_slot = 256;
    follow_fill = 0;
    follow_resident = 0;
    finished = 0;
    last_transfer_edge = core_edge;
    started_cycles = core_edge;
    started_requests = total_requests;

    for (int cycle = 0; cycle < 6000; cycle++) begin
      @(core_stepped);
      // the space may shrink only down to what is already reserved
      if (cycle % 1000 == 0) begin
        traversal_slots = random_below(3) == 0 ? 24 : 2 + random_below(6);
        if (traversal_slots < traversal_held + outstanding)
          traversal_slots = traversal_held + outstanding;
        traversal_throttle = random_below(60);
      end

      // results taken at this edge enter the buffer
      while (taken_seen < traversal_taken) begin
        traversal_entry_t entry;
        entry.ready_edge = int'(core_edge) + 1 + random_below(8);
        entry.fill_ticket = -1;
        entry.fill_slot = 0;
        entry.fill_content = 0;
        buffer.push_back(entry);
        taken_seen++;
        outstanding--;
        traversal_held++;
      end

      // A result whose next node is absent stays in the buffer until the
      // node is filled, and its follow-up request then takes over its space.
      for (int index = 0; index < buffer.size(); index++) begin
        if (buffer[index].fill_ticket >= 0) begin
          if (total_fills - fills_before >= buffer[index].fill_ticket) begin
            int count;
            int line;
            int file;
            file = buffer[index].fill_content;
            count = int'(node_line_count[file][buffer[index].fill_slot]);
            line = int'(node_line_order[file][int'(node_line_first[file][buffer[index].fill_slot])
                                              + random_below(count)]);
            request_list_ray.push_back(int'(pair_ray[file][line]));
            request_list_node.push_back(buffer[index].fill_slot);
            follow_fill++;
            outstanding++;
            traversal_held--;
            buffer.delete(index);
            index--;
          end
        end else if (buffer[index].ready_edge <= int'(core_edge)) begin
          int choice;
          choice = random_below(100);
          if (choice < 45) begin
            int content;
            content = random_below(2);
            while (node_line_count[content][next_fill_slot] == 0)
              next_fill_slot = next_fill_slot == NODE_SLOTS - 1 ? 256 : next_fill_slot + 1;
            fill_list.push_back('{slot: next_fill_slot, data_slot: next_fill_slot, content: content, last: 1'b0});
            fill_list.push_back('{slot: next_fill_slot, data_slot: next_fill_slot, content: content, last: 1'b1});
            fills_sent++;
            buffer[index].fill_ticket = fills_sent;
            buffer[index].fill_slot = next_fill_slot;
            buffer[index].fill_content = content;
            next_fill_slot = next_fill_slot == NODE_SLOTS - 1 ? 256 : next_fill_slot + 1;
          end else if (choice < 75) begin
            traversal_request_resident();
            follow_resident++;
            outstanding++;
            traversal_held--;
            buffer.delete(index);
            index--;
          end else begin
            finished++;
            traversal_held--;
            buffer.delete(index);
            index--;
          end
        end
      end

      // new traversals only into unreserved space
      while (traversal_held + outstanding < traversal_slots && chance(50)) begin
        traversal_request_resident();
        outstanding++;
      end

      if (core_edge - last_transfer_edge > 200)
        stop_with_error($sformatf("traversal: no transfer on any core port for 200 cycles, %0d results held, %0d requests outstanding, %0d fill beats queued",
                                  traversal_held, outstanding, fill_list.size() + int'(fill_busy)));
    end

    $display("NOTE  %s  %0d follow-ups after a fill, %0d to resident nodes, %0d traversals ended, %0d fills",
             test_name, follow_fill, follow_resident, finished, fills_sent);
    $display("FIGURE traversal_tests_per_kcycle %0d",
             ((total_requests - started_requests) * 1000) / (core_edge - started_cycles));
    if (follow_fill < 100)
      report_error($sformatf("traversal: only %0d follow-up requests waited for a fill", follow_fill));

    // drain with the reservation rule still in force
    traversal_throttle = 0;
    while (outstanding > 0 || traversal_held > 0 || fill_list.size() > 0 || fill_busy || fill_node_open) begin
      @(core_stepped);
      while (taken_seen < traversal_taken) begin
        taken_seen++;
        outstanding--;
      end
      traversal_held = 0;
      if (core_edge - last_transfer_edge > 200)
        stop_with_error("traversal: results not delivered while draining");
    end
    receiver_mode = RECEIVER_READY;
  endtask

  // ==========================================================================
  // Run: memory read-back
  // ==========================================================================

  task automatic readback_start(input logic [31:0] select);
    ring_write(ADDRESS_READBACK_SELECT, select);
    ring_write(ADDRESS_READBACK_START, 32'h1);
  endtask

  // STATUS is polled until done, then the four data registers are read
  task automatic readback_finish(input string what, output int record);
    int polls;
    polls = 0;
    wait_ring_idle(400, what);
    while (model_busy) begin
      ring_read(ADDRESS_READBACK_STATUS);
      wait_ring_idle(400, what);
      polls++;
      if (polls > 300)
        stop_with_error($sformatf("%s: read-back of %s still busy after %0d polls",
                                  what, select_text(readback_log[current_readback].select), polls));
    end
    for (int word = 0; word < 4; word++)
      ring_read(7'(ADDRESS_READBACK_DATA + word));
    wait_ring_idle(400, what);
    record = current_readback;
  endtask

  task automatic expect_slice(input int record, input logic [127:0] expected, input string what);
    if (record < 0)
      stop_with_error($sformatf("%s: no read-back was started", what));
    if (readback_log[record].data != expected)
      report_error($sformatf("%s: read-back of %s returned %032h, expected %032h",
                             what, select_text(readback_log[record].select), readback_log[record].data, expected));
  endtask

  // slice of the current contents, which the caller knows to be written
  function automatic logic [127:0] current_slice(input logic [31:0] select);
    logic [127:0] slice;
    if (!slice_at(select, core_edge, slice)) begin
      error_count++;
      $display("BENCH FAIL  %s  testbench: %s has no known contents", test_name, select_text(select));
    end
    return slice;
  endfunction

  // the set whose word differs from the stored one in the selected slice
  function automatic int differing_content(input logic [31:0] select);
    logic [127:0] slice;
    logic [639:0] word;
    int           slot;
    int           index;
    slot = select[24] ? int'(select[7:0]) : int'(select[8:0]);
    index = int'(select[18:16]);
    if (!slice_at(select, core_edge, slice))
      return SET_A;
    word = select[24] ? {384'h0, ray_word(slot, SET_A)} : node_word(slot, SET_A);
    return word[128 * index +: 128] == slice ? SET_B : SET_A;
  endfunction

  task automatic readback_every_macro();
    int           node_slots [4];
    int           ray_slots  [2];
    int           record;
    logic [31:0]  select;
    logic [127:0] expected;

    node_slots[0] = 100;
    node_slots[1] = 255;
    node_slots[2] = 300;
    node_slots[3] = 511;
    ray_slots[0] = 0;
    ray_slots[1] = 255;
    foreach (node_slots[index])
      queue_nodes(node_slots[index], 1, SET_B);
    queue_rays(ray_slots[0], 1, SET_B);
    queue_rays(ray_slots[1], 1, SET_A);
    load_and_wait(200);
    wait_core_idle(200, "every macro");

    // A0, B0, C0, A1, B1, C1 and R
    foreach (node_slots[index])
      for (int slice = 0; slice < 5; slice++) begin
        select = select_word(MEMORY_NODE, node_slots[index], slice);
        expected = current_slice(select);
        if (expected == '0)
          report_error($sformatf("testbench: %s holds zeros", select_text(select)));
        readback_start(select);
        readback_finish("every macro", record);
        expect_slice(record, expected, "every macro");
      end
    foreach (ray_slots[index])
      for (int slice = 0; slice < 2; slice++) begin
        select = select_word(MEMORY_RAY, ray_slots[index], slice);
        expected = current_slice(select);
        readback_start(select);
        readback_finish("every macro", record);
        expect_slice(record, expected, "every macro");
      end

    // slices beyond the word read zero, and slot bits beyond the memory are ignored
    readback_start(select_word(MEMORY_NODE, 100, 5));
    readback_finish("slice beyond the node word", record);
    expect_slice(record, '0, "slice beyond the node word");
    readback_start(select_word(MEMORY_NODE, 511, 7));
    readback_finish("slice beyond the node word", record);
    expect_slice(record, '0, "slice beyond the node word");
    readback_start(select_word(MEMORY_RAY, 255, 2));
    readback_finish("slice beyond the ray word", record);
    expect_slice(record, '0, "slice beyond the ray word");
    readback_start(select_word(MEMORY_RAY, 0, 7));
    readback_finish("slice beyond the ray word", record);
    expect_slice(record, '0, "slice beyond the ray word");
    select = select_word(MEMORY_NODE, 512 + 100, 4);
    readback_start(select);
    readback_finish("node slot bit 9", record);
    expect_slice(record, current_slice(select_word(MEMORY_NODE, 100, 4)), "node slot bit 9");
    select = select_word(MEMORY_RAY, 768 + 255, 1);
    readback_start(select);
    readback_finish("ray slot bits 9 and 8", record);
    expect_slice(record, current_slice(select_word(MEMORY_RAY, 255, 1)), "ray slot bits 9 and 8");
  endtask

  // Beat 1 of a fill, or a ray load, of the selected slot placed at each
  // offset of -3 to +12 edges from the join edge. The join edge is found
  // from the latencies of a request stream that meets the read-back, and
  // its distance from the edge that accepts the START, taken from the last
  // pinned trial, aims the next trial at an offset not yet seen.
  //
  // Two edges after the join edge the write port's ready is low whenever a
  // request that would pin the join edge is still waiting (the assumed
  // transfer of Interface, section 2.2). Two or three edges before it, the
  // write delays the requests and the request ready falls at about the join
  // edge, so it and the next edge fit alike. For these offsets (-3, -2 and
  // +2) a trial counts when the join edges that fit include the one that
  // the pinned trials predict, and it is reported as placed by that
  // prediction.
  task automatic readback_meets_write(input bit ray_write);
    int    offsets_seen [16];
    int    offsets_predicted [16];
    int    join_delay;
    int    target;
    bit    done;
    string what;
    what = ray_write ? "read-back meeting a ray load" : "read-back meeting a fill";
    foreach (offsets_seen[index]) begin
      offsets_seen[index] = 0;
      offsets_predicted[index] = 0;
    end
    join_delay = 6;
    target = 0;
    done = 1'b0;
    for (int trial = 0; trial < 40 && !done; trial++) begin
      int          slot;
      int          content;
      int          record;
      int          bank;
      int          ray;
      int          node;
      logic [31:0] select;
      longint      write_edge;
      longint      start_edge;
      longint      starts_before;
      bundle_t     bundle;
      while (offsets_seen[target] > 0)
        target = (target + 1) % 16;
      sources_off();
      receiver_mode = RECEIVER_READY;
      wait_core_idle(400, what);
      if (ray_write) begin
        slot = 20 + trial % 40;
        select = select_word(MEMORY_RAY, slot, trial % 2);
        content = 1 - ray_set[slot];
        request_node_low = 0;
        request_node_high = NODE_SLOTS - 1;
      end else begin
        bank = trial % 2;
        slot = 256 * bank + 30 + trial % 40;
        select = select_word(MEMORY_NODE, slot, trial % 5);
        content = 1 - node_set[slot];
        request_node_low = 256 * bank;
        request_node_high = 256 * bank + 255;
      end

      // For those offsets the stream runs at 60%, so that fewer requests
      // wait.
      order_begin();
      request_mode = SOURCE_RANDOM;
      request_rate = target <= 1 || target == 5 || target == 6 ? 60 : 100;
      request_distinct = 1'b0;
      request_hint_percent = 0;
      core_cycles(3);
      if (!ray_write) begin
        push_fill_beat(slot, slot, content, 1'b0);
        wait_bundles_done(100);
      end
      starts_before = start_accepts;
      readback_start(select);
      while (start_accepts == starts_before)
        core_cycles(1);
      start_edge = core_edge_from(start_accept_ps);
      while (core_edge < start_edge + join_delay + target - 4)
        core_cycles(1);

      // Up to one edge after the join edge, a request at the same edge keeps
      // the join edge visible.
      bundle = empty_bundle();
      for (int attempt = 0; attempt < 20 && !bundle.request && target <= 4; attempt++)
        if (pick_request(ray, node) && ray != slot && node != slot) begin
          bundle.request = 1'b1;
          bundle.request_ray = ray;
          bundle.request_node = node;
        end
      if (ray_write) begin
        bundle.load = 1'b1;
        bundle.load_slot = slot;
        bundle.load_data_slot = slot;
        bundle.load_content = content;
      end else begin
        bundle.fill = 1'b1;
        bundle.fill_last = 1'b1;
        bundle.fill_slot = slot;
        bundle.fill_data_slot = slot;
        bundle.fill_content = content;
      end
      bundle_edges.delete();
      bundle_queue.push_back(bundle);
      wait_bundles_done(100);
      write_edge = bundle_edges[0];
      readback_finish(what, record);
      sources_off();
      wait_core_idle(400, what);
      order_end(what);
      if (readback_log[record].join_choices == 1) begin
        longint offset;
        offset = write_edge - readback_log[record].join_edge;
        join_delay = int'(readback_log[record].join_edge - start_edge);
        if (offset >= -3 && offset <= 12)
          offsets_seen[offset + 3]++;
        $display("NOTE  %s  %s: %s joined at edge %0d, %0d after the START, write accepted at edge %0d (offset %0d), %s word read",
                 test_name, what, select_text(select), readback_log[record].join_edge, join_delay, write_edge, offset,
                 offset <= 0 ? "new" : "old");
      end else if (readback_log[record].join_choices >= 2 && readback_log[record].join_edge <= start_edge + join_delay
                   && readback_log[record].join_latest >= start_edge + join_delay
                   && (write_edge - start_edge - join_delay == 2 || write_edge - start_edge - join_delay == -2
                       || write_edge - start_edge - join_delay == -3)) begin
        offsets_seen[write_edge - start_edge - join_delay + 3]++;
        offsets_predicted[write_edge - start_edge - join_delay + 3]++;
        $display("NOTE  %s  %s: %s, join edges from %0d to %0d fit, predicted %0d, write accepted at edge %0d (offset %0d)",
                 test_name, what, select_text(select), readback_log[record].join_edge, readback_log[record].join_latest,
                 start_edge + join_delay, write_edge, write_edge - start_edge - join_delay);
      end else begin
        $display("NOTE  %s  %s: %s, %0d join edges fit, write accepted at edge %0d",
                 test_name, what, select_text(select), readback_log[record].join_choices, write_edge);
      end
      done = 1'b1;
      foreach (offsets_seen[index])
        if (offsets_seen[index] == 0)
          done = 1'b0;
      target = (target + 1) % 16;
    end
    request_node_low = 0;
    request_node_high = NODE_SLOTS - 1;
    $display("NOTE  %s  %s: trials placed by the predicted join edge, offset -3 %0d of %0d, -2 %0d of %0d, +2 %0d of %0d",
             test_name, what, offsets_predicted[0], offsets_seen[0], offsets_predicted[1], offsets_seen[1],
             offsets_predicted[5], offsets_seen[5]);
    foreach (offsets_seen[index])
      if (offsets_seen[index] == 0)
        report_error($sformatf("%s: no trial placed the write %0d edges from the join edge", what, index - 3));
  endtask

  // Ray loads W0 and W1 with requests R0 and R1 at edges e and e + 1, while
  // a read-back of the ray store joins somewhere around them. With the join
  // at e + 1, R1 is answered after 25 cycles.
  task automatic readback_arbitration_case();
    int  ray;
    int  node;
    bit  covered;
    covered = 1'b0;
    if (!find_shared_pair(0, 2, 0, 0, NODE_SLOTS - 1, ray, node))
      stop_with_error("read-back arbitration case: no pair of files aa and ba with different results");
    for (int trial = 0; trial < 12; trial++) begin
      int     record;
      longint first_edge;
      longint start_edge;
      longint starts_before;
      sources_off();
      receiver_mode = RECEIVER_READY;
      queue_rays(ray, 1, SET_A);
      queue_nodes(node, 1, SET_A);
      load_and_wait(100);
      wait_core_idle(200, "read-back arbitration case");
      order_begin();
      captured_results.delete();
      captured_latency.delete();
      capture_results = 1'b1;
      starts_before = start_accepts;
      readback_start(select_word(MEMORY_RAY, (ray + 1 + trial) % RAY_SLOTS, trial % 2));
      while (start_accepts == starts_before)
        core_cycles(1);
      start_edge = core_edge_from(start_accept_ps);
      while (core_edge < start_edge + trial - 1)
        core_cycles(1);
      bundle_edges.delete();
      push_bundle(1'b1, ray, node, 1'b1, SET_B, 1'b0, 1'b0, 0);
      push_bundle(1'b1, ray, node, 1'b1, SET_A, 1'b0, 1'b0, 0);
      wait_bundles_done(100);
      first_edge = bundle_edges[0];
      if (bundle_edges[1] != first_edge + 1)
        report_error("read-back arbitration case: the pairs were not accepted at consecutive edges");
      readback_finish("read-back arbitration case", record);
      wait_core_idle(200, "read-back arbitration case");
      capture_results = 1'b0;
      order_end("read-back arbitration case");
      if (readback_log[record].join_choices == 1 && readback_log[record].join_edge == first_edge + 1) begin
        covered = 1'b1;
        $display("NOTE  %s  read-back arbitration case: join at edge %0d, R0 and R1 latency %0d and %0d",
                 test_name, first_edge + 1, captured_latency[0], captured_latency[1]);
        if (captured_latency[1] != 25)
          report_error($sformatf("read-back arbitration case: R1 latency %0d, not 25", captured_latency[1]));
      end
    end
    if (!covered)
      report_error("read-back arbitration case: the read-back never joined at the edge of W1 and R1");
  endtask

  // Read-backs of every macro with a request offered in every cycle and
  // fills and ray loads mixed in
  task automatic readback_saturating();
    logic [31:0] selects [$];
    int          record;
    for (int slice = 0; slice < 5; slice++) begin
      selects.push_back(select_word(MEMORY_NODE, 101, slice));
      selects.push_back(select_word(MEMORY_RAY, 7 + slice, slice % 2));
      selects.push_back(select_word(MEMORY_NODE, 301, slice));
      selects.push_back(select_word(MEMORY_RAY, 17 + slice, slice % 2));
    end
    sources_off();
    receiver_mode = RECEIVER_READY;
    wait_core_idle(400, "saturating stream");
    order_begin();
    request_mode = SOURCE_RANDOM;
    request_rate = 100;
    request_hint_percent = 20;
    fill_mode = SOURCE_RANDOM;
    fill_rate = 30;
    fill_hazard_percent = 40;
    fill_slot_low = 0;
    fill_slot_high = NODE_SLOTS - 1;
    load_mode = SOURCE_RANDOM;
    load_rate = 12;
    load_hazard_percent = 40;
    core_cycles(10);
    foreach (selects[index]) begin
      readback_start(selects[index]);
      readback_finish("saturating stream", record);
    end
    sources_off();
    wait_core_idle(400, "saturating stream");
    order_end("saturating stream");
    $display("NOTE  %s  saturating stream: %0d read-backs, %0d join edges pinned by latencies so far",
             test_name, selects.size(), order_joins_pinned);
  endtask

  // A request whose result is then refused, so the pipeline holds while the
  // read-back crosses and joins
  task automatic refused_request(input int cycles, output longint accept_edge);
    int ray;
    int node;
    bundle_edges.delete();
    if (pick_request(ray, node))
      push_bundle(1'b1, ray, node, 1'b0, 0, 1'b0, 1'b0, 0);
    else if (allow_unchecked)
      push_unchecked_request(random_below(RAY_SLOTS), random_below(NODE_SLOTS));
    else
      stop_with_error("testbench: no checkable request");
    wait_bundles_done(100);
    accept_edge = bundle_edges[0];
    refuse_first_edge = -1;
    refuse_left = cycles;
  endtask

  task automatic readback_during_hold();
    for (int trial = 0; trial < 8; trial++) begin
      int           record;
      longint       accept_edge;
      logic [31:0]  select;
      logic [127:0] expected;
      sources_off();
      receiver_mode = RECEIVER_READY;
      wait_core_idle(400, "read-back during a hold");
      select = trial % 2 == 0 ? select_word(MEMORY_NODE, 102 + trial, trial % 5)
                              : select_word(MEMORY_RAY, 9 + trial, trial % 2);
      expected = current_slice(select);
      refused_request(12 + 4 * trial, accept_edge);
      core_cycles(12 + trial);
      readback_start(select);
      readback_finish("read-back during a hold", record);
      wait_core_idle(400, "read-back during a hold");
      expect_slice(record, expected, "read-back during a hold");
      $display("NOTE  %s  read-back during a hold: %s, pipeline held from edge %0d for %0d cycles, join window %0d to %0d",
               test_name, select_text(select), refuse_first_edge + 2, 12 + 4 * trial,
               readback_log[record].low, readback_log[record].high);
    end
  endtask

  task automatic readback_start_while_busy();
    int           record;
    longint       accept_edge;
    longint       ignored_before;
    logic [31:0]  first_select;
    logic [31:0]  second_select;
    logic [127:0] first_slice;

    // With the pipeline held the read cannot join, so every START and the
    // select write below arrive while it is busy.
    first_select = select_word(MEMORY_NODE, 110, 2);
    second_select = select_word(MEMORY_RAY, 60, 1);
    first_slice = current_slice(first_select);
    sources_off();
    receiver_mode = RECEIVER_READY;
    wait_core_idle(400, "start while busy");
    refused_request(150, accept_edge);
    while (refuse_first_edge < 0)
      core_cycles(1);
    core_cycles(3);
    ignored_before = readback_ignored_starts;
    readback_start(first_select);
    for (int index = 0; index < 6; index++)
      ring_write(ADDRESS_READBACK_START, 32'h1);
    ring_write(ADDRESS_READBACK_SELECT, second_select);
    for (int index = 0; index < 4; index++)
      ring_write(ADDRESS_READBACK_START, 32'hFFFF_FFFF);
    ring_write(ADDRESS_READBACK_START, 32'h0);
    ring_read(ADDRESS_READBACK_SELECT);
    ring_read(ADDRESS_READBACK_STATUS);
    wait_ring_idle(200, "start while busy");
    if (!model_busy)
      report_error("start while busy: the read-back completed while the pipeline was held");
    if (refuse_left == 0)
      report_error("testbench: the hold ended before the STARTs were sent");
    readback_finish("start while busy", record);
    expect_slice(record, first_slice, "start while busy");
    if (readback_ignored_starts - ignored_before != 10)
      report_error($sformatf("start while busy: %0d of 10 STARTs while busy ignored",
                             readback_ignored_starts - ignored_before));
    wait_core_idle(400, "start while busy");

    // the changed select serves the next START
    ring_write(ADDRESS_READBACK_START, 32'h1);
    readback_finish("start after the select write", record);
    expect_slice(record, current_slice(second_select), "start after the select write");

    // STARTs in the two ring cycles after a start, without a hold
    readback_start(first_select);
    ring_write(ADDRESS_READBACK_START, 32'h1);
    ring_write(ADDRESS_READBACK_START, 32'h1);
    readback_finish("start while busy, no hold", record);
    expect_slice(record, first_slice, "start while busy, no hold");
  endtask

  // Core resets placed from the START to the end of the handshake, some
  // while the read waits behind a hold. Every core port and the ring get an
  // access in the first cycle after each reset, and the read that completes
  // must be one made after the reset.
  task automatic readback_core_resets();
    int fresh_reads;
    fresh_reads = 0;
    allow_unchecked = 1'b1;
    for (int trial = 0; trial < 24; trial++) begin
      bit          ray_read;
      bit          with_hold;
      int          slot;
      int          length;
      int          delay;
      int          record;
      longint      accept_edge;
      logic [31:0] select;
      bundle_t     bundle;

      ray_read = trial % 2 == 0;
      with_hold = trial % 6 == 5;
      length = trial % 3 == 0 ? 1 : (trial % 3 == 1 ? 3 : 12);
      slot = ray_read ? 80 + trial : 256 * ((trial / 2) % 2) + 40 + trial;
      delay = 3 + trial * 3 / 2 + (with_hold ? 8 : 0);
      select = select_word(ray_read ? MEMORY_RAY : MEMORY_NODE, slot, ray_read ? (trial / 2) % 2 : (trial / 2) % 5);
      sources_off();
      receiver_mode = RECEIVER_READY;
      wait_core_idle(400, "core reset in mid-read");
      if (with_hold) begin
        refused_request(60, accept_edge);
        core_cycles(14);
      end
      readback_start(select);
      core_cycles(delay);
      core_reset_drive = 1'b0;
      core_cycles(length);
      core_reset_drive = 1'b1;
      ring_write(ADDRESS_READBACK_START, 32'h1);
      while (core_edge < core_reset_assert_edge + 4)
        core_cycles(1);

      // every core port in the first cycle, the read slot written anew
      order_begin();
      bundle = empty_bundle();
      bundle.request = 1'b1;
      bundle.request_unchecked = 1'b1;
      bundle.load = 1'b1;
      bundle.fill = 1'b1;
      bundle.fill_last = 1'b0;
      if (ray_read) begin
        bundle.request_ray = slot;
        bundle.request_node = 40 + trial;
        bundle.load_slot = slot;
        bundle.load_data_slot = slot;
        bundle.load_content = differing_content(select);
        bundle.fill_slot = 200 + trial;
        bundle.fill_data_slot = 200 + trial;
        bundle.fill_content = SET_A;
      end else begin
        bundle.request_ray = 80 + trial;
        bundle.request_node = slot;
        bundle.load_slot = 120 + trial;
        bundle.load_data_slot = 120 + trial;
        bundle.load_content = SET_A;
        bundle.fill_slot = slot;
        bundle.fill_data_slot = slot;
        bundle.fill_content = differing_content(select);
      end
      bundle_edges.delete();
      bundle_queue.push_back(bundle);
      push_fill_beat(bundle.fill_slot, bundle.fill_slot, bundle.fill_content, 1'b1);
      first_open_edge = -1;
      wait_bundles_done(200);
      if (bundle_edges[0] != first_open_edge)
        report_error($sformatf("core reset in mid-read: first-cycle transfers accepted at edge %0d, the readies rose for edge %0d",
                               bundle_edges[0], first_open_edge));
      if (first_open_edge > core_reset_release_edge + 4)
        report_error($sformatf("core reset in mid-read: readies rose for edge %0d, reset released for edge %0d",
                               first_open_edge, core_reset_release_edge));

      // requests that meet the repeated read
      request_mode = SOURCE_RANDOM;
      request_rate = 100;
      request_node_low = ray_read ? 0 : 256 * (slot / 256);
      request_node_high = ray_read ? NODE_SLOTS - 1 : 256 * (slot / 256) + 255;
      readback_finish("core reset in mid-read", record);
      core_cycles(6);
      sources_off();
      wait_core_idle(400, "core reset in mid-read");
      order_end("core reset in mid-read");
      $display("NOTE  %s  core reset in mid-read: %s, reset %0d cycles from %0d edges after the START was queued, transfers at edge %0d, read joined at edge %0d (%0d fit)",
               test_name, select_text(select), length, delay, bundle_edges[0],
               readback_log[record].join_edge, readback_log[record].join_choices);
      if (readback_log[record].join_choices == 1
          && readback_log[record].join_edge >= bundle_edges[ray_read ? 0 : 1])
        fresh_reads++;
    end
    $display("NOTE  %s  core reset in mid-read: %0d of 24 reads pinned after the first write, so a stale slice would have shown",
             test_name, fresh_reads);
    if (fresh_reads < 12)
      report_error($sformatf("core reset in mid-read: only %0d of 24 repeated reads could tell a stale slice", fresh_reads));
    request_node_low = 0;
    request_node_high = NODE_SLOTS - 1;
    allow_unchecked = 1'b0;
  endtask

  // Ring resets placed from the START to the end of the handshake. A START
  // is the first packet after each reset, and reads node 0 slice 0 because
  // the select returns to zero.
  task automatic readback_ring_resets();
    logic [127:0] zero_select_slice;
    zero_select_slice = current_slice('0);
    request_mode = SOURCE_RANDOM;
    request_rate = 100;
    receiver_mode = RECEIVER_READY;
    for (int trial = 0; trial < 24; trial++) begin
      int          record;
      longint      accept_edge;
      logic [31:0] select;
      bit          with_hold;
      with_hold = trial % 4 == 3;
      select = trial % 2 == 0 ? select_word(MEMORY_NODE, 140 + trial, trial % 5)
                              : select_word(MEMORY_RAY, 100 + trial, trial % 2);
      wait_ring_idle(200, "ring reset in mid-read");
      if (with_hold) begin
        request_mode = SOURCE_OFF;
        wait_core_idle(400, "ring reset in mid-read");
        refused_request(50, accept_edge);
        core_cycles(12);
        request_mode = SOURCE_RANDOM;
      end
      readback_start(select);
      ring_cycles(1 + trial / 2);
      ring_after_reset_packet = ring_packet(0, 1'b0, 1'b1, ADDRESS_READBACK_START, 32'h1);
      ring_after_reset_pending = 1'b1;
      ring_reset_drive = 1'b0;
      ring_cycles(trial % 2 == 0 ? 1 : 3);
      ring_reset_drive = 1'b1;
      ring_read(ADDRESS_CONTROL);
      ring_read(ADDRESS_READBACK_SELECT);
      ring_cycles(6);
      if (!ring_ready_rose || ring_first_access < 0 || ring_first_access > ring_reset_release_edge + 3)
        report_error($sformatf("ring reset in mid-read: no START in the first ring cycle after the reset (ring edge %0d, released for %0d)",
                               ring_first_access, ring_reset_release_edge));
      readback_finish("ring reset in mid-read", record);
      if (readback_log[record].select != '0)
        report_error($sformatf("ring reset in mid-read: the read after the reset used %s", select_text(readback_log[record].select)));
      expect_slice(record, zero_select_slice, "ring reset in mid-read");
      $display("NOTE  %s  ring reset in mid-read: %s, reset %0d ring cycles after the START was queued, next read window %0d to %0d",
               test_name, select_text(select), 1 + trial / 2, readback_log[record].low, readback_log[record].high);
    end
    sources_off();
    wait_core_idle(400, "ring resets in mid-read");
  endtask

  // The pipeline is held from about the join edge on, a ring reset comes
  // during the hold, and the release falls at 0 to 3 core edges after the
  // first ring edge in reset, or long after it. The START that is the first
  // packet after the reset reads node 0 slice 0 and must return that slice.
  task automatic readback_ring_reset_under_hold();
    logic [127:0] zero_select_slice;
    zero_select_slice = current_slice('0);
    sources_off();
    receiver_mode = RECEIVER_READY;
    wait_core_idle(400, "ring reset under a hold");
    request_mode = SOURCE_RANDOM;
    request_rate = 100;
    core_cycles(30);
    for (int trial = 0; trial < 12; trial++) begin
      int          record;
      int          release_offset;
      longint      start_edge;
      longint      starts_before;
      longint      reset_edge;
      logic [31:0] select;
      release_offset = trial < 8 ? trial % 4 : 40 + 120 * (trial - 8);
      select = select_word(trial % 3 == 2 ? MEMORY_RAY : MEMORY_NODE, 170 + trial, trial % 2 + 2 * (trial % 3 == 1));
      wait_ring_idle(200, "ring reset under a hold");
      starts_before = start_accepts;
      readback_start(select);
      while (start_accepts == starts_before)
        core_cycles(1);
      start_edge = core_edge_from(start_accept_ps);
      while (core_edge < start_edge + 1 + trial % 6)
        core_cycles(1);
      refuse_first_edge = -1;
      refuse_left = 1000;
      core_cycles(8);
      ring_after_reset_packet = ring_packet(0, 1'b0, 1'b1, ADDRESS_READBACK_START, 32'h1);
      ring_after_reset_pending = 1'b1;
      ring_reset_drive = 1'b0;
      ring_cycles(1);
      reset_edge = core_edge_from(ring_reset_assert_ps + RING_PERIOD_PS);
      while (core_edge < reset_edge + release_offset - 1)
        core_cycles(1);
      refuse_left = 0;
      ring_reset_drive = 1'b1;
      ring_cycles(6);
      readback_finish("ring reset under a hold", record);
      if (readback_log[record].select != '0)
        report_error($sformatf("ring reset under a hold: the read after the reset used %s",
                               select_text(readback_log[record].select)));
      expect_slice(record, zero_select_slice, "ring reset under a hold");
      $display("NOTE  %s  ring reset under a hold: %s, hold from edge %0d, ring reset seen from core edge %0d, released %0d edges later",
               test_name, select_text(select), refuse_first_edge + 2, reset_edge, release_offset);
    end
    sources_off();
    wait_core_idle(400, "ring reset under a hold");
  endtask

  // Read-backs next to random ring traffic, which writes no START. A START is
  // sent only once the model has seen the previous read complete, so the
  // block and the model always agree on which read is open.
  bit readback_agent_on = 1'b0;

  task automatic readback_agent();
    while (readback_agent_on) begin
      int     memory;
      int     slot;
      longint taken_before;
      memory = random_below(2);
      slot = memory == MEMORY_RAY ? random_below(64) : 256 * random_below(2) + random_below(32);
      taken_before = readback_starts_taken;
      ring_write(ADDRESS_READBACK_SELECT, select_word(memory, slot, random_below(memory == MEMORY_RAY ? 3 : 6)));
      ring_write(ADDRESS_READBACK_START, 32'h1);
      while (readback_starts_taken == taken_before && readback_agent_on)
        ring_cycles(1);
      while (model_busy && readback_agent_on) begin
        ring_cycles(6);
        ring_read(ADDRESS_READBACK_STATUS);
      end
      for (int word = 0; word < 4; word++)
        ring_read(7'(ADDRESS_READBACK_DATA + word));
      ring_cycles(10 + random_below(40));
    end
  endtask

  task automatic run_readback();
    queue_rays(0, 256, -1);
    queue_nodes(0, 128, -1);
    queue_nodes(256, 128, -1);
    queue_nodes(500, 12, -1);
    load_and_wait(2000);
    queue_nodes(0, 1, SET_B);
    load_and_wait(100);

    readback_every_macro();
    readback_meets_write(1'b0);
    readback_meets_write(1'b1);
    readback_arbitration_case();
    readback_saturating();
    readback_during_hold();
    readback_start_while_busy();
    readback_ring_resets();
    readback_ring_reset_under_hold();
    readback_core_resets();
    $display("NOTE  %s  %0d read-backs completed, %0d STARTs ignored while busy, %0d segments of the access order judged (%0d requests), %0d not judged",
             test_name, readback_completions, readback_ignored_starts, order_segments_checked,
             order_requests_checked, order_segments_skipped);
    $display("FIGURE request_wait_worst_cycles %0d", worst_request_wait);
  endtask

  // ==========================================================================
  // Fill beside a waiting request of the other bank
  // ==========================================================================

  // A ray load and a request R0 to one bank at edge e, so R0 waits behind
  // the load, then beat 1 of a fill of the other bank with a request R1 to
  // that bank at e + 1. The fill must not wait for R0, so R1 is read at
  // e + 3, which the access order model checks.
  task automatic check_fill_beside_other_bank();
    for (int trial = 0; trial < 4; trial++) begin
      int      fill_bank;
      int      fill_slot;
      int      ray;
      int      node;
      bundle_t first;
      bundle_t second;
      fill_bank = trial % 2;
      fill_slot = 256 * fill_bank + 20 + trial;
      wait_core_idle(200, "fill beside the other bank");
      push_fill_beat(fill_slot, fill_slot, 1 - node_set[fill_slot], 1'b0);
      wait_bundles_done(100);

      first = empty_bundle();
      request_node_low = 256 * (1 - fill_bank);
      request_node_high = request_node_low + 255;
      if (!pick_request(ray, node))
        stop_with_error("fill beside the other bank: no checkable request");
      first.request = 1'b1;
      first.request_ray = ray;
      first.request_node = node;
      first.load = 1'b1;
      first.load_slot = (ray + 7) % 64;
      first.load_data_slot = first.load_slot;
      first.load_content = ray_set[first.load_slot];

      second = empty_bundle();
      request_node_low = 256 * fill_bank;
      request_node_high = request_node_low + 255;
      for (int attempt = 0; attempt < 20 && !second.request; attempt++)
        if (pick_request(ray, node) && node != fill_slot && ray != first.load_slot) begin
          second.request = 1'b1;
          second.request_ray = ray;
          second.request_node = node;
        end
      request_node_low = 0;
      request_node_high = NODE_SLOTS - 1;
      if (!second.request)
        stop_with_error("fill beside the other bank: no checkable request");
      second.fill = 1'b1;
      second.fill_last = 1'b1;
      second.fill_slot = fill_slot;
      second.fill_data_slot = fill_slot;
      second.fill_content = 1 - node_set[fill_slot];

      bundle_edges.delete();
      bundle_queue.push_back(first);
      bundle_queue.push_back(second);
      wait_bundles_done(100);
      if (bundle_edges[1] != bundle_edges[0] + 1)
        report_error($sformatf("fill beside the other bank: transfers at edges %0d and %0d, not consecutive",
                               bundle_edges[0], bundle_edges[1]));
    end
    wait_core_idle(200, "fill beside the other bank");
  endtask

  // ==========================================================================
  // Capture registers: transfers at the edge at which the readies fall
  // ==========================================================================

  // The first refusal is at edge n, and the bundle is offered for edge
  // n + 1. The readies must be low at edges n + 2 to m + 1 and high again
  // at m + 2, where m = n + stall takes the result.
  task automatic check_capture_at_fall();
    for (int stall = 1; stall <= 6; stall++)
      for (int combination = 0; combination < 4; combination++) begin
        int      ray;
        int      node;
        int      probe_ray;
        int      probe_node;
        longint  requests_before;
        longint  fall_edge;
        bundle_t bundle;
        bit      fill;
        bit      load;
        bit      request;
        string   what;
        fill = combination == 0 || combination == 3;
        load = combination == 1 || combination == 3;
        request = combination == 2 || combination == 3;
        what = $sformatf("capture at the fall (%s%s%s, %0d-cycle stall)", fill ? "fill " : "",
                         load ? "load " : "", request ? "request" : "", stall);
        if (!find_shared_pair(0, 3, 4 * stall + combination, 0, NODE_SLOTS - 1, ray, node))
          stop_with_error("capture at the fall: no pair of files aa and bb with different results");
        sources_off();
        receiver_mode = RECEIVER_READY;
        queue_rays(ray, 1, SET_A);
        queue_nodes(node, 1, SET_A);
        load_and_wait(100);
        wait_core_idle(200, what);
        if (fill) begin
          push_fill_beat(node, node, SET_B, 1'b0);
          wait_bundles_done(100);
        end

        // a result to refuse
        requests_before = total_requests;
        request_mode = SOURCE_LIST;
        request_list_ray.push_back(ray);
        request_list_node.push_back(node);
        while (total_requests == requests_before)
          core_cycles(1);
        request_mode = SOURCE_OFF;
        refuse_first_edge = -1;
        refuse_left = stall;
        while (refuse_first_edge < 0)
          core_cycles(1);
        fall_edge = refuse_first_edge + 1;

        bundle = empty_bundle();
        bundle.request = request;
        bundle.request_ray = ray;
        bundle.request_node = node;
        bundle.load = load;
        bundle.load_slot = ray;
        bundle.load_data_slot = ray;
        bundle.load_content = SET_B;
        bundle.fill = fill;
        bundle.fill_slot = node;
        bundle.fill_data_slot = node;
        bundle.fill_content = SET_B;
        bundle.fill_last = 1'b1;
        bundle_edges.delete();
        bundle_queue.push_back(bundle);
        core_cycles(1);
        if (bundle_edges.size() != 1 || bundle_edges[0] != fall_edge)
          report_error($sformatf("%s: transfers not accepted at edge %0d, at which the readies fall", what, fall_edge));
        core_cycles(stall + 1);
        for (longint edge_index = fall_edge + 1; edge_index <= fall_edge + stall; edge_index++)
          if (ready_trace[edge_index % 64] != 3'b000)
            report_error($sformatf("%s: readies (request, fill, load) %b at edge %0d inside the hold",
                                   what, ready_trace[edge_index % 64], edge_index));
        if (ready_trace[(fall_edge + stall + 1) % 64] != 3'b111)
          report_error($sformatf("%s: readies %b at edge %0d, the second edge after the result was taken",
                                 what, ready_trace[(fall_edge + stall + 1) % 64], fall_edge + stall + 1));

        // requests after the release see the writes
        wait_bundles_done(100);
        if (pair_lookup(ray_set[ray], node_set[node], ray, node) >= 0) begin
          push_bundle(1'b1, ray, node, 1'b0, 0, 1'b0, 1'b0, 0);
          wait_bundles_done(100);
        end
        request_mode = SOURCE_RANDOM;
        request_rate = 100;
        request_hint_percent = 100;
        core_cycles(20);
        request_mode = SOURCE_OFF;
        request_hint_percent = 0;
        wait_core_idle(200, what);
      end
    $display("NOTE  %s  capture registers: fill beat 1, ray load and request at the edge of the readies' fall, stalls of 1 to 6 cycles",
             test_name);
  endtask

  // ==========================================================================
  // Run: random mixed traffic
  // ==========================================================================

  task automatic run_random();
    int seed;
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    void'(next_random());

    queue_rays(0, 64, -1);
    queue_nodes(0, 32, -1);
    queue_nodes(256, 32, -1);
    load_and_wait(400);

    ring_random_source = 1'b1;
    ring_enable_changes = 1'b1;
    ring_snapshots = 1'b1;
    ring_send_rate = 30 + random_below(70);
    ring_out_ready_percent = 40 + random_below(60);
    scramble_idle = 1'b1;
    readback_agent_on = 1'b1;
    fork
      readback_agent();
    join_none
    for (int phase = 0; phase < 8; phase++) begin
      withdraw_percent = random_below(3) == 0 ? 0 : random_below(25);
      request_mode = SOURCE_RANDOM;
      request_rate = 50 + random_below(51);
      request_distinct = random_below(2) == 1;
      request_hint_percent = random_below(60);
      fill_mode = SOURCE_RANDOM;
      fill_rate = random_below(40);
      fill_hazard_percent = random_below(80);
      fill_slot_low = 0;
      fill_slot_high = NODE_SLOTS - 1;
      load_mode = SOURCE_RANDOM;
      load_rate = random_below(40);
      load_hazard_percent = random_below(80);
      receiver_mode = random_below(4) == 0 ? RECEIVER_READY : RECEIVER_RANDOM;
      receiver_stall_percent = random_below(30);
      receiver_stall_longest = 1 + random_below(8);
      core_cycles(250);
    end

    // enables back to their reset values before the final checks
    readback_agent_on = 1'b0;
    withdraw_percent = 0;
    ring_enable_changes = 1'b0;
    ring_random_source = 1'b0;
    wait_ring_idle(400, "random ring traffic");
    ring_write_settled(ADDRESS_CONTROL, 32'h3);
    ring_write_settled(ADDRESS_TILE_ENABLE, 32'hFF);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    initialise();
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "";
    load_vectors();
    case (test_name)
      "workload", "backpressure", "collisions", "floating_point", "core_reset", "ring_reset",
      "registers", "random", "traversal", "readback":
        ;
      default:
        stop_with_error($sformatf("unknown test '%s'", test_name));
    endcase
    start_run();
    case (test_name)
      "workload":       run_workload();
      "backpressure":   run_backpressure();
      "collisions":     run_collisions();
      "floating_point": run_floating_point();
      "core_reset":     run_core_reset();
      "ring_reset":     run_ring_reset();
      "registers":      run_registers();
      "traversal":      run_traversal();
      "readback":       run_readback();
      default:          run_random();
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) == 0)
      name = "";
    #(name == "readback" ? WATCHDOG_READBACK_NS : WATCHDOG_NS);
    $display("BENCH FAIL  %s  watchdog at %0t", test_name, $realtime);
    $finish;
  end

endmodule
