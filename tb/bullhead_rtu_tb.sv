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

    // reset drive
    if (!core_reset_drive && core_rst_n == 1'b1) begin
      core_rst_n = 1'b0;
      core_reset_assert_edge = core_edge;
      core_reset_release_edge = NEVER;
    end else if (core_reset_drive && core_rst_n == 1'b0) begin
      core_rst_n = 1'b1;
      core_reset_release_edge = core_edge;
    end

    judging  = core_edge >= core_judge_from;
    in_reset = core_in_reset(core_edge);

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
    if (rate_accepted * 1000 < rate_offered * 450)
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
    if (rate_accepted * 1000 < rate_offered * 450)
      report_error($sformatf("node-fill burst: request rate %0d per 1000 cycles, below half",
                             (rate_accepted * 1000) / rate_offered));
    if (rate_longest_idle > 3)
      report_error($sformatf("node-fill burst: requests stopped for %0d cycles", rate_longest_idle));
    request_node_low = 0;
    request_node_high = NODE_SLOTS - 1;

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

    // counters against the bench's own counts
    queue_rays(0, 64, SET_A);
    queue_nodes(0, 32, SET_A);
    queue_nodes(256, 32, SET_A);
    load_and_wait(400);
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
      "registers", "random", "traversal":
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
      default:          run_random();
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #15000;
    $display("BENCH FAIL  %s  watchdog at %0t", test_name, $realtime);
    $finish;
  end

endmodule
