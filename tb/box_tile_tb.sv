// ============================================================================
// box_tile_tb.sv : self-checking testbench of one box tile
// ============================================================================

module box_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and files
  // ==========================================================================

  localparam int    BUS_BITS        = 342;
  localparam int    LINE_BITS       = 416;
  localparam int    TILE_LINES      = 2048;
  localparam int    CRAFTED_LINES   = 1167;
  localparam int    RANDOM_PAIRS    = 8192;
  localparam int    MAX_LINES       = TILE_LINES + 16384;
  localparam int    RUN_LINES       = 4096;
  localparam int    HIT_STAGE       = 4;
  localparam int    ERROR_LIMIT     = 20;
  localparam int    WATCHDOG_CYCLES = 40000;
  localparam int    DRAIN_LIMIT     = 16;
  localparam string TILE_FILE       = "tests/cases/tile_vectors.hex";
  localparam string PAIR_FILE       = "tests/cases/tile_pairs.hex";

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                core_clk     = 1'b0;
  logic                core_rst_n   = 1'b0;
  logic                hold         = 1'b0;
  logic                scan_en      = 1'b0;
  logic [3:0]          scan_in      = '0;
  logic [3:0]          scan_out;
  logic                ray_in_valid = 1'b0;
  logic [BUS_BITS-1:0] ray_in_data  = '0;
  logic                ray_out_valid;
  logic [BUS_BITS-1:0] ray_out_data;
  logic                child_valid  = 1'b0;
  logic [47:0]         child_box    = '0;
  logic                hit_valid;
  logic                hit;
  logic [23:0]         hit_distance;

  box_tile dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hold          (hold),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ray_in_valid  (ray_in_valid),
    .ray_in_data   (ray_in_data),
    .ray_out_valid (ray_out_valid),
    .ray_out_data  (ray_out_data),
    .child_valid   (child_valid),
    .child_box     (child_box),
    .hit_valid     (hit_valid),
    .hit           (hit),
    .hit_distance  (hit_distance)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  real period_ns = 0.943;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // line: ray bus [415:74], child_valid [73], child_box [72:25], hit [24],
  // hit_distance [23:0]
  // lines 0 to 2047 are the tile vectors, then come the random pairs and
  // the valid children of every edge pair
  logic [LINE_BITS-1:0] vectors [MAX_LINES];
  int                   total_lines = 0;

  function automatic logic [BUS_BITS-1:0] line_bus(input int line);
    return vectors[line][415:74];
  endfunction

  function automatic logic line_child_valid(input int line);
    return vectors[line][73];
  endfunction

  function automatic logic [47:0] line_child_box(input int line);
    return vectors[line][72:25];
  endfunction

  function automatic logic line_hit(input int line);
    return vectors[line][24];
  endfunction

  function automatic logic [23:0] line_distance(input int line);
    return vectors[line][23:0];
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A generator of its own keeps every run repeatable from +seed alone.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic random_bit();
    logic [31:0] word;
    word = random_word();
    return word[0];
  endfunction

  function automatic logic chance(input int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [BUS_BITS-1:0] random_bus();
    logic [BUS_BITS-1:0] value = '0;
    for (int word = 0; word < (BUS_BITS + 31) / 32; word++)
      value = (value << 32) | BUS_BITS'(random_word());
    return value;
  endfunction

  // ==========================================================================
  // Expected state
  // ==========================================================================

  // stage[0] is the hop and child register, stage[HIT_STAGE] the hit register
  typedef struct {
    logic                valid;
    logic                hit;
    logic [23:0]         distance;
    logic [BUS_BITS-1:0] bus;
    int                  line;
    int                  taken_edge;
  } slot_t;

  slot_t stage [HIT_STAGE + 1];
  logic  expect_hold   = 1'b0;
  logic  reset_applied = 1'b0;

  // what the driver puts on the pins for the next edge
  logic        offer_hit      = 1'b0;
  logic [23:0] offer_distance = '0;
  int          offer_line     = -1;

  // ==========================================================================
  // Run state and counts
  // ==========================================================================

  string test_name      = "workload";
  int    seed           = 1;
  int    edge_count     = 0;
  int    error_count    = 0;
  int    results        = 0;
  int    hits           = 0;
  int    disabled_lines = 0;
  int    held_edges     = 0;
  int    reset_edges    = 0;
  int    lost_results   = 0;
  int    next_line      = 0;
  int    worst_latency  = 0;

  // traffic knobs
  int    gap_percent     = 0;
  int    hold_percent    = 0;
  int    hold_longest    = 6;
  int    reset_per_mille = 0;
  int    reset_longest   = 4;
  int    disable_percent = 0;
  logic  shuffle         = 1'b0;

  int    hold_left    = 0;
  int    reset_left   = 0;
  int    disable_left = 0;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL  %s  edge %0d  %s", test_name, edge_count, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL  %s  stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic drive_line(input int line);
    logic disabled;
    disabled = disable_left > 0;
    ray_in_valid = 1'b1;
    ray_in_data  = line_bus(line);
    child_valid  = line_child_valid(line) && !disabled;
    child_box    = line_child_box(line);
    offer_line   = line;

    // a disabled tile sees its child as invalid and reports a miss
    if (disabled) begin
      offer_hit      = 1'b0;
      offer_distance = '0;
      disabled_lines++;
    end else begin
      offer_hit      = line_hit(line);
      offer_distance = line_distance(line);
    end
  endtask

  // Inputs at an edge that captures nothing are random, and the valid is
  // raised too where the edge is held or in reset, so that only the hold and
  // the reset keep them out.
  task automatic drive_junk(input logic valid_allowed);
    ray_in_valid   = valid_allowed && random_bit();
    ray_in_data    = random_bus();
    child_valid    = random_bit();
    child_box      = {16'(random_word()), random_word()};
    offer_hit      = 1'b0;
    offer_distance = '0;
    offer_line     = -1;
  endtask

  function automatic int choose_line();
    int line;
    if (shuffle)
      line = below(total_lines);
    else
      line = next_line % total_lines;
    next_line++;
    return line;
  endfunction

  // ==========================================================================
  // One edge
  // ==========================================================================

  task automatic check_outputs(input logic held,
                               input logic before_ray_valid,
                               input logic [BUS_BITS-1:0] before_ray_data,
                               input logic before_hit_valid,
                               input logic before_hit,
                               input logic [23:0] before_distance);
    slot_t last;
    last = stage[HIT_STAGE];

    // hop register
    if (ray_out_valid !== stage[0].valid)
      fail($sformatf("ray_out_valid %b, expected %b", ray_out_valid, stage[0].valid));
    else if (stage[0].valid && ray_out_data !== stage[0].bus)
      fail($sformatf("ray_out_data differs from the bus of line %0d", stage[0].line));

    // hit register
    if (hit_valid !== last.valid) begin
      fail($sformatf("hit_valid %b, expected %b (line %0d)", hit_valid, last.valid, last.line));
    end else if (last.valid) begin
      if (hit !== last.hit || hit_distance !== last.distance)
        fail($sformatf("line %0d: hit %b distance %06h, expected %b %06h",
                       last.line, hit, hit_distance, last.hit, last.distance));
      if (!held) begin
        results++;
        if (last.hit)
          hits++;
        if (edge_count - last.taken_edge > worst_latency)
          worst_latency = edge_count - last.taken_edge;
      end
    end

    // every tile register keeps its value at a held edge
    if (held) begin
      held_edges++;
      if (ray_out_valid !== before_ray_valid || ray_out_data !== before_ray_data)
        fail("ray_out changed at a held edge");
      if (hit_valid !== before_hit_valid || hit !== before_hit || hit_distance !== before_distance)
        fail("hit outputs changed at a held edge");
    end
  endtask

  task automatic cycle();
    logic                reset_edge;
    logic                held;
    logic                before_ray_valid;
    logic [BUS_BITS-1:0] before_ray_data;
    logic                before_hit_valid;
    logic                before_hit;
    logic [23:0]         before_distance;

    scan_in = 4'(random_word());
    reset_edge = !core_rst_n;
    held = !reset_edge && expect_hold && reset_applied;
    before_ray_valid = ray_out_valid;
    before_ray_data  = ray_out_data;
    before_hit_valid = hit_valid;
    before_hit       = hit;
    before_distance  = hit_distance;

    if (reset_edge) begin
      for (int index = 0; index <= HIT_STAGE; index++) begin
        if (reset_applied && stage[index].valid)
          lost_results++;
        stage[index].valid = 1'b0;
      end
      expect_hold   = 1'b0;
      reset_applied = 1'b1;
      reset_edges++;
    end else begin
      if (!held) begin
        for (int index = HIT_STAGE; index > 0; index--)
          stage[index] = stage[index - 1];
        stage[0].valid      = ray_in_valid;
        stage[0].hit        = offer_hit;
        stage[0].distance   = offer_distance;
        stage[0].bus        = ray_in_data;
        stage[0].line       = offer_line;
        stage[0].taken_edge = edge_count + 1;
      end
      expect_hold = hold;
    end

    @(posedge core_clk);
    edge_count++;
    @(negedge core_clk);

    // nothing is judged before a reset has acted
    if (reset_applied)
      check_outputs(held, before_ray_valid, before_ray_data,
                    before_hit_valid, before_hit, before_distance);
  endtask

  // Sets the pins for one edge and offers the next line if the edge takes
  // one. Returns 1 when a line was taken.
  task automatic edge_with(input logic reset_pin, input logic hold_pin, input logic offer,
                           output logic taken);
    logic captures;
    core_rst_n = reset_pin;
    hold       = hold_pin;
    captures   = reset_pin && reset_applied && !expect_hold;
    taken      = offer && captures;
    if (taken)
      drive_line(choose_line());
    else
      drive_junk(!captures);
    cycle();
  endtask

  task automatic idle_edges(input int count, input logic hold_pin);
    logic taken;
    repeat (count)
      edge_with(1'b1, hold_pin, 1'b0, taken);
  endtask

  task automatic stream(input int count);
    logic taken;
    int   offered;
    offered = 0;
    while (offered < count) begin
      edge_with(1'b1, 1'b0, 1'b1, taken);
      if (taken)
        offered++;
    end
  endtask

  task automatic reset_pulse(input int count, input logic hold_pin);
    logic taken;
    repeat (count)
      edge_with(1'b0, hold_pin, 1'b1, taken);
  endtask

  function automatic logic pipeline_empty();
    for (int index = 0; index <= HIT_STAGE; index++)
      if (stage[index].valid)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain();
    int waited;
    waited = 0;
    while (!pipeline_empty() || expect_hold) begin
      idle_edges(1, 1'b0);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail("pipeline did not drain");
        return;
      end
    end
    idle_edges(2, 1'b0);
  endtask

  // Streams until stage[position] holds a hit, so that a hold or a reset
  // can be placed against it.
  task automatic stream_until_hit_at(input int position);
    int waited;
    waited = 0;
    while (!(stage[position].valid && stage[position].hit)) begin
      stream(1);
      waited++;
      if (waited > 400) begin
        fail($sformatf("no hit reached stage %0d within 400 lines", position));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Traffic with holds, gaps, resets and a disabled tile
  // ==========================================================================

  task automatic traffic(input int count);
    logic taken;
    logic reset_pin;
    logic hold_pin;
    int   offered;
    offered = 0;
    while (offered < count) begin
      if (reset_left == 0 && below(1000) < reset_per_mille)
        reset_left = 1 + below(reset_longest);
      if (hold_left == 0 && chance(hold_percent))
        hold_left = 1 + below(hold_longest);
      reset_pin = reset_left == 0;
      hold_pin  = hold_left > 0;

      edge_with(reset_pin, hold_pin, !chance(gap_percent), taken);

      if (taken) begin
        offered++;
        if (disable_left > 0)
          disable_left--;
        else if (chance(disable_percent))
          disable_left = 1 + below(40);
      end
      if (reset_left > 0)
        reset_left--;
      if (hold_left > 0)
        hold_left--;
    end
    disable_left = 0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int stream_start_ns = 0;
  int stream_end_ns   = 0;

  task automatic test_workload();
    int first_edge;
    int offered_edges;

    // every line once, the random pairs being the power window
    stream(TILE_LINES);
    stream_start_ns = int'($realtime);
    first_edge = edge_count;
    stream(RANDOM_PAIRS);
    offered_edges = edge_count - first_edge;
    stream_end_ns = int'($realtime);
    stream(total_lines - TILE_LINES - RANDOM_PAIRS);
    drain();

    $display("FIGURE stream_start_ns %0d", stream_start_ns);
    $display("FIGURE stream_end_ns %0d", stream_end_ns);
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE tests_per_kcycle %0d", (RANDOM_PAIRS * 1000 + offered_edges / 2) / offered_edges);
  endtask

  task automatic test_hold();
    logic taken;

    // a hold of 1 to 6 edges against a hit in each stage
    next_line = CRAFTED_LINES;
    for (int position = 0; position <= HIT_STAGE; position++) begin
      for (int length = 1; length <= 6; length++) begin
        stream_until_hit_at(position);
        repeat (length)
          edge_with(1'b1, 1'b1, 1'b1, taken);
        stream(3);
      end
    end

    // hold toggling at every edge, then a long hold on a full pipeline
    for (int index = 0; index < 24; index++)
      edge_with(1'b1, index[0], 1'b1, taken);
    repeat (20)
      edge_with(1'b1, 1'b1, 1'b1, taken);
    stream(6);

    // a hold over an empty pipeline and one that ends as traffic starts
    drain();
    idle_edges(5, 1'b1);
    stream(8);
    drain();

    next_line = 0;
    hold_percent = 25;
    traffic(RUN_LINES);
  endtask

  task automatic test_gaps();
    next_line = TILE_LINES + RANDOM_PAIRS / 4;
    gap_percent = 40;
    hold_percent = 5;
    traffic(RUN_LINES);
  endtask

  task automatic test_enable();
    next_line = TILE_LINES + RANDOM_PAIRS * 3 / 4;
    disable_percent = 3;
    gap_percent = 15;
    hold_percent = 8;
    traffic(RUN_LINES);
  endtask

  task automatic test_reset();
    logic taken;
    next_line = CRAFTED_LINES;

    // one reset edge in a full stream, the first access right after it
    stream(12);
    reset_pulse(1, 1'b0);
    stream(12);

    // resets of two and five edges
    reset_pulse(2, 1'b0);
    stream(10);
    reset_pulse(5, 1'b0);
    stream(10);

    // a hit in the last multiply-add stage and in the hit register
    for (int position = HIT_STAGE - 1; position <= HIT_STAGE; position++) begin
      stream_until_hit_at(position);
      reset_pulse(1, 1'b0);
      stream(8);
    end

    // one reset edge while held, with the hold still raised after it
    stream(8);
    repeat (3)
      edge_with(1'b1, 1'b1, 1'b1, taken);
    reset_pulse(1, 1'b1);
    repeat (3)
      edge_with(1'b1, 1'b1, 1'b1, taken);
    stream(10);

    // a long reset under a held pipeline, the hold falling inside it
    repeat (2)
      edge_with(1'b1, 1'b1, 1'b1, taken);
    reset_pulse(4, 1'b1);
    reset_pulse(4, 1'b0);
    stream(10);

    // the hold raised at the last reset edge only
    reset_pulse(2, 1'b0);
    reset_pulse(1, 1'b1);
    stream(10);

    // a reset of every length up to 6 at a random phase of held traffic
    for (int length = 1; length <= 6; length++) begin
      hold_percent = 30;
      traffic(5 + below(6));
      hold_percent = 0;
      reset_pulse(length, random_bit());
      stream(6);
    end

    next_line = below(total_lines);
    hold_percent = 10;
    reset_per_mille = 15;
    reset_longest = 6;
    traffic(RUN_LINES);
  endtask

  task automatic test_random();
    shuffle = 1'b1;
    gap_percent = 20;
    hold_percent = 10;
    hold_longest = 10;
    reset_per_mille = 4;
    disable_percent = 1;
    traffic(RUN_LINES);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int cycles_at_end;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int index = 0; index <= HIT_STAGE; index++) begin
      stage[index].valid      = 1'b0;
      stage[index].hit        = 1'b0;
      stage[index].distance   = '0;
      stage[index].bus        = '0;
      stage[index].line       = -1;
      stage[index].taken_edge = 0;
    end

    // Unread lines stay all ones, which no model line can be (a NaN tmin
    // never reports a hit).
    for (int line = 0; line < MAX_LINES; line++)
      vectors[line] = '1;
    $readmemh(TILE_FILE, vectors, 0, TILE_LINES - 1);
    $readmemh(PAIR_FILE, vectors, TILE_LINES);
    total_lines = TILE_LINES;
    while (total_lines < MAX_LINES && vectors[total_lines] !== '1)
      total_lines++;
    if (vectors[0] === '1 || vectors[TILE_LINES - 1] === '1) begin
      $display("BENCH FAIL  %s  %s missing or short", test_name, TILE_FILE);
      $finish;
    end
    if (total_lines <= TILE_LINES + RANDOM_PAIRS) begin
      $display("BENCH FAIL  %s  %s missing or short", test_name, PAIR_FILE);
      $finish;
    end
    for (int line = 0; line < total_lines; line++)
      if ((!line_child_valid(line) && line_hit(line)) || (!line_hit(line) && line_distance(line) != 0)) begin
        $display("BENCH FAIL  %s  vector line %0d breaks the miss rule", test_name, line);
        $finish;
      end

    // reset, with the hold raised in some runs
    @(negedge core_clk);
    reset_pulse(3, seed[0]);

    case (test_name)
      "workload": test_workload();
      "hold":     test_hold();
      "gaps":     test_gaps();
      "enable":   test_enable();
      "reset":    test_reset();
      "random":   test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();

    $display("%s: %0d results (%0d hits, %0d of a disabled tile), %0d held edges, %0d reset edges, %0d results cleared by reset",
             test_name, results, hits, disabled_lines, held_edges, reset_edges, lost_results);
    cycles_at_end = edge_count;
    $display("FIGURE cycles %0d", cycles_at_end);
    if (results == 0)
      fail("no result was checked");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL  %s  %0d errors", test_name, error_count);
    $finish;
  end

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES)
      @(posedge core_clk);
    $display("BENCH FAIL  %s  watchdog after %0d edges", test_name, WATCHDOG_CYCLES);
    $finish;
  end

endmodule
