// ============================================================================
// ring_check.sv : self-checking testbench for register_ring
// ============================================================================

`timescale 1ns/100fs

module ring_check;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int HISTORY        = 65536;
  localparam int RANDOM_PACKETS = 1200;
  localparam int DRAIN_LIMIT    = 5000;

  localparam int CONTROL_ADDRESS     = 'h00;
  localparam int TILE_ENABLE_ADDRESS = 'h01;
  localparam int SNAPSHOT_ADDRESS    = 'h02;
  localparam int REQUESTS_ADDRESS    = 'h10;
  localparam int SELECT_ADDRESS      = 'h20;
  localparam int START_ADDRESS       = 'h21;
  localparam int STATUS_ADDRESS      = 'h22;
  localparam int DATA_ADDRESS        = 'h24;
  localparam int JOINS               = 4096;

  integer seed;
  integer random_state;
  real    ring_period = 0.0;
  real    core_period = 0.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        ring_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_reset = 1'b1;
  logic        scan_en = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [47:0] ring_in_data = 48'd0;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b0;
  logic [47:0] ring_out_data;
  logic        request_enable;
  logic        count_enable;
  logic [7:0]  tile_enable;
  logic        event_request = 1'b0;
  logic        event_result = 1'b0;
  logic [3:0]  event_hits = 4'd0;
  logic        event_hold = 1'b0;
  logic        event_node_fill = 1'b0;
  logic        event_ray_load = 1'b0;
  logic         readback_advance = 1'b1;
  logic         readback_join;
  logic         readback_memory;
  logic [9:0]   readback_slot;
  logic [2:0]   readback_slice;
  logic         readback_load = 1'b0;
  logic [127:0] readback_data = 128'd0;

  register_ring dut (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .request_enable  (request_enable),
    .count_enable    (count_enable),
    .tile_enable     (tile_enable),
    .event_request   (event_request),
    .event_result    (event_result),
    .event_hits      (event_hits),
    .event_hold      (event_hold),
    .event_node_fill (event_node_fill),
    .event_ray_load   (event_ray_load),
    .readback_advance (readback_advance),
    .readback_join    (readback_join),
    .readback_memory  (readback_memory),
    .readback_slot    (readback_slot),
    .readback_slice   (readback_slice),
    .readback_load    (readback_load),
    .readback_data    (readback_data)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always begin
    if (ring_period == 0.0) begin
      #1;
    end else begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always begin
    if (core_period == 0.0) begin
      #1;
    end else begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  int    errors = 0;
  int    scenario_errors = 0;
  int    passed = 0;
  int    failed = 0;
  string scenario_name;

  task automatic error(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR seed %0d at %0.3f ns in %s: %s", seed, $realtime, scenario_name, message);
    end
  endtask

  task automatic begin_scenario(input string name);
    scenario_name   = name;
    scenario_errors = errors;
  endtask

  task automatic end_scenario();
    if (errors == scenario_errors) begin
      passed = passed + 1;
      $display("PASS seed %0d %s", seed, scenario_name);
    end else begin
      failed = failed + 1;
      $display("FAIL seed %0d %s (%0d errors)", seed, scenario_name, errors - scenario_errors);
    end
  endtask

  // ==========================================================================
  // Random helpers
  // ==========================================================================

  function automatic int draw(input int limit);
    int value;
    value = $random(random_state);
    if (value < 0) begin
      value = -value;
    end
    if (value < 0) begin
      value = 0;
    end
    return value % limit;
  endfunction

  function automatic logic [31:0] draw_word();
    logic [31:0] word;
    word = $random(random_state);
    return word;
  endfunction

  function automatic logic [47:0] packet(input int hop, input bit done, input bit write,
                                         input int address, input logic [31:0] data);
    logic [6:0] hop_field;
    logic [6:0] address_field;
    hop_field     = hop;
    address_field = address;
    return {hop_field, done, write, address_field, data};
  endfunction

  function automatic logic [47:0] random_packet();
    int          hop;
    bit          done;
    bit          write;
    int          address;
    int          choice;
    logic [31:0] data;

    choice = draw(100);
    if (choice < 55) begin
      hop = 0;
    end else if (choice < 85) begin
      hop = 1 + draw(3);
    end else begin
      hop = 4 + draw(124);
    end
    done  = (draw(100) < 12);
    write = (draw(100) < 40);
    data  = draw_word();

    choice = draw(100);
    if (write) begin
      if (choice < 25) begin
        address = CONTROL_ADDRESS;
        if (draw(100) < 70) begin
          data[1:0] = 2'b11;
        end
      end else if (choice < 45) begin
        address = TILE_ENABLE_ADDRESS;
      end else if (choice < 70) begin
        address = SNAPSHOT_ADDRESS;
      end else if (choice < 80) begin
        address = REQUESTS_ADDRESS + draw(6);
      end else begin
        address = draw(128);
      end
      // Random traffic starts no read-back, so that the model always knows
      // which read is open.
      if (address == START_ADDRESS) begin
        address = START_ADDRESS + 2;
      end
    end else begin
      if (choice < 15) begin
        address = CONTROL_ADDRESS;
      end else if (choice < 30) begin
        address = TILE_ENABLE_ADDRESS;
      end else if (choice < 35) begin
        address = SNAPSHOT_ADDRESS;
      end else if (choice < 80) begin
        address = REQUESTS_ADDRESS + draw(6);
      end else begin
        address = draw(128);
      end
    end
    return packet(hop, done, write, address, data);
  endfunction

  // ==========================================================================
  // Ring model
  // ==========================================================================

  logic [1:0]   model_control;
  logic [7:0]   model_tile_enable;
  logic [191:0] model_snapshot;

  logic [47:0]  expected_data [$];
  int           expected_snapshot [$];
  int           expected_accept_edge [$];
  logic [47:0]  expected_sent [$];
  real          expected_accept_time [$];
  logic [47:0]  send_queue [$];

  int  ring_edge = 0;
  int  snapshot_accepted = 0;
  int  snapshot_captured = 0;
  bit  snapshot_waiting = 0;
  int  snapshot_accept_index = 0;
  int  accepted_packets = 0;
  int  delivered_packets = 0;
  int  discarded_packets = 0;
  int  zero_captures = 0;
  int  counter_captures = 0;
  int  ring_first_accesses = 0;
  int  ring_resets_seen = 0;
  bit  ring_checks_on = 0;
  bit  traffic_on = 0;
  bit  back_pressure = 0;
  int  ready_percent = 100;
  bit  latency_check_on = 0;
  bit  zero_read_check_on = 0;

  // Enable history for the core-side check
  real          control_change_time [0:15];
  logic [1:0]   control_change_value [0:15];
  int           control_changes = 0;
  real          tile_change_time [0:15];
  logic [7:0]   tile_change_value [0:15];
  int           tile_changes = 0;

  task automatic set_control(input logic [1:0] value);
    if (control_changes == 0 || value !== model_control) begin
      control_change_time[control_changes % 16]  = $realtime;
      control_change_value[control_changes % 16] = value;
      control_changes = control_changes + 1;
    end
    model_control = value;
  endtask

  task automatic set_tile_enable(input logic [7:0] value);
    if (tile_changes == 0 || value !== model_tile_enable) begin
      tile_change_time[tile_changes % 16]  = $realtime;
      tile_change_value[tile_changes % 16] = value;
      tile_changes = tile_changes + 1;
    end
    model_tile_enable = value;
  endtask

  function automatic logic [31:0] model_read(input int address);
    if (address == CONTROL_ADDRESS) begin
      return {30'd0, model_control};
    end
    if (address == TILE_ENABLE_ADDRESS) begin
      return {24'd0, model_tile_enable};
    end
    if (address >= REQUESTS_ADDRESS && address < REQUESTS_ADDRESS + 6) begin
      return model_snapshot[32 * (address - REQUESTS_ADDRESS) +: 32];
    end
    return 32'd0;
  endfunction

  // Core model, visible to the capture check
  logic [191:0] history [0:HISTORY-1];
  int           core_index = 0;
  real          last_core_reset_time = 0.0;
  real          last_hold_change = 0.0;

  real          request_rise_time = 0.0;
  real          last_copy_time = 0.0;

  always @(dut.held_counters) begin
    last_hold_change = $realtime;
  end

  always @(posedge dut.acknowledge) begin
    last_copy_time   = $realtime;
    last_hold_change = $realtime;
  end

  always @(posedge dut.request) begin
    request_rise_time = $realtime;
  end


  // ==========================================================================
  // Read-back model
  // ==========================================================================

  // Core side: every join is numbered, and the slice loaded for join k is
  // {k, its select, 64 random bits}, so a data word names the read it came
  // from.
  real          join_time [0:JOINS-1];
  logic [31:0]  join_select [0:JOINS-1];
  logic [63:0]  join_random [0:JOINS-1];
  bit           join_discarded [0:JOINS-1];
  int           join_count = 0;
  int           load_serial = -1;
  int           load_left = 0;
  int           load_delay_limit = 40;
  bit           load_held = 0;
  logic [127:0] load_value = 128'd0;
  int           loads_seen = 0;
  int           joins_discarded = 0;

  // Ring side
  logic [31:0]  model_select = 32'd0;
  bit           model_busy = 0;
  bit           model_done = 0;
  logic [127:0] model_data = 128'd0;
  logic [3:0]   model_known = 4'hF;
  logic [31:0]  start_select = 32'd0;
  real          start_time = 0.0;
  bit           candidate_alive [0:JOINS-1];
  int           starts_taken = 0;
  int           starts_ignored = 0;
  int           starts_accepted = 0;
  int           readbacks_completed = 0;

  function automatic logic [127:0] join_value(input int serial);
    return {32'(serial), join_select[serial], join_random[serial]};
  endfunction

  // A join answers the current start if it came after the start, with the
  // start's select, and was not discarded by a core reset before its load.
  function automatic bit join_legal(input int serial, input real limit);
    return join_time[serial] > start_time && join_time[serial] < limit
           && !join_discarded[serial] && join_select[serial] === start_select;
  endfunction

  function automatic bit word_fits(input int word, input logic [31:0] value, input real limit, input bit narrow);
    bit           any;
    logic [127:0] slice;
    any = 0;
    for (int serial = 0; serial < join_count; serial++) begin
      if (!candidate_alive[serial] && narrow) begin
        continue;
      end
      slice = join_value(serial);
      if (join_legal(serial, limit) && slice[32 * word +: 32] === value) begin
        any = 1;
      end else if (narrow) begin
        candidate_alive[serial] = 0;
      end
    end
    return any;
  endfunction

  task automatic readback_completes();
    int joins;
    model_busy = 0;
    model_done = 1;
    model_known = 4'h0;
    readbacks_completed = readbacks_completed + 1;

    // With a slow core a join can still follow a ring reset by three core
    // edges, after the next start, so the count holds only for a fast core.
    joins = 0;
    for (int serial = 0; serial < join_count; serial++) begin
      if (join_time[serial] > start_time) begin
        joins = joins + 1;
      end
    end
    if (joins != 1 && last_core_reset_time < start_time && ring_period > 3.0 * core_period) begin
      error($sformatf("a start without a core reset gave %0d joins", joins));
    end
    for (int serial = 0; serial < JOINS; serial++) begin
      candidate_alive[serial] = 1;
    end
  endtask

  task automatic readback_delivered(input logic [47:0] sent, input logic [47:0] seen, input real accept_time);
    int          address;
    logic [31:0] data;
    logic [31:0] expected;
    int          word;

    address = sent[38:32];
    data    = sent[31:0];
    if (seen[47:32] !== {sent[47:41], 1'b1, sent[39:32]}) begin
      error($sformatf("read-back packet %h, sent %h", seen, sent));
      return;
    end
    if (sent[39]) begin
      if (seen[31:0] !== data) begin
        error($sformatf("write to %h returned data %h", address, seen[31:0]));
      end
      if (address == SELECT_ADDRESS) begin
        model_select = data & 32'h0107_03FF;
      end else if (address == START_ADDRESS && data[0]) begin
        if (model_busy) begin
          starts_ignored = starts_ignored + 1;
        end else begin
          starts_taken = starts_taken + 1;
          model_busy   = 1;
          model_done   = 0;
          start_select = model_select;
          start_time   = accept_time;
        end
      end
      return;
    end

    expected = 32'd0;
    if (address == SELECT_ADDRESS) begin
      expected = model_select;
    end else if (address == STATUS_ADDRESS) begin
      if (model_busy && seen[31:0] === 32'd2) begin
        readback_completes();
      end
      expected = {30'd0, model_done, model_busy};
    end else if (address >= DATA_ADDRESS && address < DATA_ADDRESS + 4) begin
      word = address - DATA_ADDRESS;
      expected = model_data[32 * word +: 32];
      if (model_busy && !(model_known[word] && seen[31:0] === expected)) begin
        if (word_fits(word, seen[31:0], accept_time, 0)) begin
          readback_completes();
        end
      end
      if (!model_busy && !model_known[word]) begin
        if (word_fits(word, seen[31:0], accept_time, 1)) begin
          expected = seen[31:0];
        end else begin
          error($sformatf("READBACK_DATA%0d %h comes from no join after the start with select %h", word, seen[31:0], start_select));
          expected = seen[31:0];
        end
        model_data[32 * word +: 32] = seen[31:0];
        model_known[word] = 1;
      end
    end
    if (seen[31:0] !== expected) begin
      error($sformatf("read of %h gave %h, expected %h (busy %0d done %0d)", address, seen[31:0], expected, model_busy, model_done));
    end
  endtask

  task automatic readback_ring_reset();
    model_select = 32'd0;
    model_busy   = 0;
    model_done   = 0;
    model_data   = 128'd0;
    model_known  = 4'hF;
  endtask

  task automatic model_accept(input logic [47:0] data);
    logic [6:0]  hop;
    logic        done;
    logic        write;
    int          address;
    logic [47:0] result;
    int          snapshot_tag;

    hop          = data[47:41];
    done         = data[40];
    write        = data[39];
    address      = data[38:32];
    result       = data;
    snapshot_tag = 0;

    if (snapshot_waiting) begin
      error("packet accepted before the snapshot copy completed");
    end

    if (!done && hop == 0) begin
      result[40] = 1'b1;
      if (!write) begin
        result[31:0] = model_read(address);
      end else if (address == CONTROL_ADDRESS) begin
        set_control(data[1:0]);
      end else if (address == TILE_ENABLE_ADDRESS) begin
        set_tile_enable(data[7:0]);
      end else if (address == SNAPSHOT_ADDRESS) begin
        snapshot_accepted     = snapshot_accepted + 1;
        snapshot_waiting      = 1;
        snapshot_accept_index = core_index;
        snapshot_tag          = snapshot_accepted;
      end
    end else if (!done) begin
      result[47:41] = hop - 7'd1;
    end

    if (!done && hop == 0 && write && address == START_ADDRESS) begin
      starts_accepted = starts_accepted + 1;
    end
    expected_data.push_back(result);
    expected_snapshot.push_back(snapshot_tag);
    expected_accept_edge.push_back(ring_edge);
    expected_sent.push_back(data);
    expected_accept_time.push_back($realtime);
    accepted_packets = accepted_packets + 1;
  endtask

  task automatic check_delivery(input logic [47:0] data);
    logic [47:0] expected;
    int          snapshot_tag;
    int          accept_edge;
    logic [47:0] sent;
    real         accept_time;

    if (expected_data.size() == 0) begin
      error($sformatf("unexpected packet %h", data));
    end else begin
      expected     = expected_data.pop_front();
      snapshot_tag = expected_snapshot.pop_front();
      accept_edge  = expected_accept_edge.pop_front();
      sent         = expected_sent.pop_front();
      accept_time  = expected_accept_time.pop_front();
      if (!sent[40] && sent[47:41] == 0 && sent[38:32] >= SELECT_ADDRESS && sent[38:32] < DATA_ADDRESS + 4) begin
        readback_delivered(sent, data, accept_time);
      end else if (data !== expected) begin
        error($sformatf("packet %h, expected %h", data, expected));
      end
      if (snapshot_tag != 0 && snapshot_captured < snapshot_tag) begin
        error("SNAPSHOT packet left before its copy completed");
      end
      if (snapshot_tag != 0 && latency_check_on && ring_edge - accept_edge > 2) begin
        error($sformatf("SNAPSHOT during core reset took %0d ring cycles", ring_edge - accept_edge));
      end
      if (zero_read_check_on && data[40] && !data[39] && data[38:32] >= REQUESTS_ADDRESS
          && data[38:32] < REQUESTS_ADDRESS + 6 && data[47:41] == 0 && data[31:0] !== 32'd0) begin
        error($sformatf("snapshot read during core reset gave %h", data[31:0]));
      end
    end
    delivered_packets = delivered_packets + 1;
  endtask

  // A copy must match the counters of one core cycle after the SNAPSHOT
  // write was accepted. It must have been made after the request rose and
  // held for a ring cycle before capture. A zero copy is legal only while the
  // core reset can still be seen.
  task automatic check_capture(input bit zero, input logic [191:0] held);
    bit found;

    if (!snapshot_waiting) begin
      error("snapshot capture without a pending SNAPSHOT write");
    end
    if (zero) begin
      zero_captures = zero_captures + 1;
      if (core_reset !== 1'b1 && $realtime - last_core_reset_time > 2.0 * ring_period + 0.001) begin
        error($sformatf("zero snapshot without a recent core reset, last %0.3f core_reset_ring %b", last_core_reset_time, dut.core_reset_ring));
      end
      model_snapshot = 192'd0;
    end else begin
      counter_captures = counter_captures + 1;
      if ($realtime - last_hold_change < ring_period - 0.001) begin
        error("held counters changed less than a ring cycle before capture");
      end
      if (last_copy_time <= request_rise_time) begin
        error("held counters were copied before the request was raised");
      end
      found = 0;
      for (int index = snapshot_accept_index; index <= core_index; index++) begin
        if (index >= 0 && history[index % HISTORY] === held) begin
          found = 1;
        end
      end
      if (!found) begin
        error($sformatf("snapshot %h matches no core cycle after the request", held));
      end
      model_snapshot = held;
    end
    snapshot_waiting  = 0;
    snapshot_captured = snapshot_accepted;
  endtask

  task automatic model_ring_reset();
    if (expected_data.size() > 2) begin
      error($sformatf("%0d packets held in the stage", expected_data.size()));
    end
    discarded_packets = discarded_packets + expected_data.size();
    expected_data.delete();
    expected_snapshot.delete();
    expected_accept_edge.delete();
    expected_sent.delete();
    expected_accept_time.delete();
    readback_ring_reset();
    set_control(2'b11);
    set_tile_enable(8'hFF);
    model_snapshot    = 192'd0;
    snapshot_waiting  = 0;
    snapshot_captured = snapshot_accepted;
  endtask

  // ==========================================================================
  // Ring side driver and monitor
  // ==========================================================================

  logic [47:0] reset_packet;
  bit          reset_packet_armed = 0;
  logic        previous_ring_reset = 1'b0;
  bit          previous_stall = 0;
  logic [47:0] previous_out_data;

  always @(posedge ring_clk) begin
    logic        reset_now;
    logic        accept;
    logic        deliver;

    ring_edge = ring_edge + 1;
    reset_now = dut.ring_reset;
    accept    = ring_in_valid && ring_in_ready;
    deliver   = ring_out_valid && ring_out_ready;

    if (reset_now === 1'b1 && !ring_checks_on) begin
      ring_checks_on = 1;
    end

    if (ring_checks_on) begin
      if (reset_now === 1'b1 && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)) begin
        error("ring handshake offered during ring reset");
      end
      if (reset_now !== 1'b1 && (ring_in_ready === 1'bx || ring_out_valid === 1'bx)) begin
        error("ring handshake unknown");
      end
      if (ring_out_valid === 1'b1 && ^ring_out_data === 1'bx) begin
        error("ring_out_data unknown while valid");
      end
      if (previous_stall && reset_now === 1'b0 && previous_ring_reset === 1'b0) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== previous_out_data) begin
          error("offered packet withdrawn or changed before acceptance");
        end
      end
      if (previous_ring_reset === 1'b1 && reset_now === 1'b0) begin
        ring_resets_seen = ring_resets_seen + 1;
        if (ring_in_ready !== 1'b1) begin
          error("ring_in_ready low in the first cycle after ring reset");
        end
        if (accept) begin
          ring_first_accesses = ring_first_accesses + 1;
        end
      end

      if (dut.capture_zero === 1'b1) begin
        check_capture(1, 192'd0);
      end else if (dut.capture_counters === 1'b1) begin
        check_capture(0, dut.held_counters);
      end
      if (deliver) begin
        check_delivery(ring_out_data);
      end
      if (accept) begin
        model_accept(ring_in_data);
      end
      if (reset_now === 1'b1) begin
        model_ring_reset();
        if (reset_packet_armed) begin
          send_queue.push_front(reset_packet);
          reset_packet_armed = 0;
        end
      end
    end

    previous_stall      = ring_out_valid === 1'b1 && ring_out_ready === 1'b0;
    previous_out_data   = ring_out_data;
    previous_ring_reset = reset_now;

    // Source holds a packet until it is accepted
    if (!ring_in_valid || accept) begin
      if (send_queue.size() > 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data  <= send_queue.pop_front();
      end else if (traffic_on && draw(100) < 80) begin
        ring_in_valid <= 1'b1;
        ring_in_data  <= random_packet();
      end else begin
        ring_in_valid <= 1'b0;
      end
    end

    if (back_pressure) begin
      ring_out_ready <= (draw(100) < ready_percent);
    end else begin
      ring_out_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Core side driver and monitor
  // ==========================================================================

  logic [31:0] model_counter [0:5];
  int          core_reset_cycles = 1000000000;
  bit          events_on = 0;
  bit          enable_checks_on = 0;

  function automatic bit enable_allowed(input logic [9:0] seen, input bit tile);
    real window_start;
    int  newest;
    int  count;
    bit  allowed;

    window_start = $realtime - 2.0 * core_period - 0.001;
    allowed = 0;
    if (tile) begin
      newest = tile_changes - 1;
      count  = (tile_changes < 16) ? tile_changes : 16;
    end else begin
      newest = control_changes - 1;
      count  = (control_changes < 16) ? control_changes : 16;
    end
    for (int age = 0; age < count; age++) begin
      int slot;
      int later;
      slot  = (newest - age) % 16;
      later = (newest - age + 1) % 16;
      if (age == 0 || (tile ? tile_change_time[later] : control_change_time[later]) >= window_start) begin
        if (tile && tile_change_value[slot] === seen[7:0]) begin
          allowed = 1;
        end
        if (!tile && control_change_value[slot] === seen[1:0]) begin
          allowed = 1;
        end
      end
    end
    return allowed;
  endfunction

  always @(posedge core_clk) begin
    logic [3:0] increment [0:5];
    logic [191:0] state;

    increment[0] = {3'd0, event_request};
    increment[1] = {3'd0, event_result};
    increment[2] = event_hits;
    increment[3] = {3'd0, event_hold};
    increment[4] = {3'd0, event_node_fill};
    increment[5] = {3'd0, event_ray_load};

    if (core_reset === 1'b1) begin
      for (int i = 0; i < 6; i++) begin
        model_counter[i] = 32'd0;
      end
      last_core_reset_time = $realtime;
    end else if (count_enable === 1'b1) begin
      for (int i = 0; i < 6; i++) begin
        model_counter[i] = model_counter[i] + increment[i];
      end
    end else if (count_enable !== 1'b0 && enable_checks_on) begin
      error("count_enable unknown");
    end
    for (int i = 0; i < 6; i++) begin
      state[32 * i +: 32] = model_counter[i];
    end
    core_index = core_index + 1;
    history[core_index % HISTORY] = state;

    if (enable_checks_on) begin
      if (!enable_allowed({8'd0, count_enable, request_enable}, 0)) begin
        error($sformatf("enables %b, CONTROL %b", {count_enable, request_enable}, model_control));
      end
      if (!enable_allowed({2'd0, tile_enable}, 1)) begin
        error($sformatf("tile_enable %h, TILE_ENABLE %h", tile_enable, model_tile_enable));
      end
    end

    // Reset and events; every event fires in the first cycle after reset
    if (core_reset_cycles > 0) begin
      core_reset        <= 1'b1;
      core_reset_cycles = core_reset_cycles - 1;
    end else begin
      core_reset <= 1'b0;
    end
    if (core_reset === 1'b1 && core_reset_cycles == 0) begin
      event_request   <= 1'b1;
      event_result    <= 1'b1;
      event_hits      <= 4'd8;
      event_hold      <= 1'b1;
      event_node_fill <= 1'b1;
      event_ray_load  <= 1'b1;
    end else if (events_on) begin
      event_request   <= draw(2);
      event_result    <= draw(2);
      event_hits      <= draw(9);
      event_hold      <= (draw(100) < 20);
      event_node_fill <= (draw(100) < 20);
      event_ray_load  <= (draw(100) < 20);
    end else begin
      event_request   <= 1'b0;
      event_result    <= 1'b0;
      event_hits      <= 4'd0;
      event_hold      <= 1'b0;
      event_node_fill <= 1'b0;
      event_ray_load  <= 1'b0;
    end
  end


  // ==========================================================================
  // Core side of the read-back
  // ==========================================================================

  // The datapath is modelled at the node's ports. A join is seen in the
  // cycle that it ends, and the slice is loaded 1 to 40 advancing core
  // cycles later. Held cycles come at random, and load_held keeps a joined
  // read waiting as behind other accesses. A core reset discards a read
  // that is waiting.
  bit          previous_request_core = 0;
  logic [13:0] previous_select = 14'd0;
  int          hold_percent = 0;

  always @(negedge core_clk) begin
    readback_load = 1'b0;
    readback_advance = core_reset !== 1'b1 && draw(100) >= hold_percent;
    if (core_reset === 1'b1 && load_serial >= 0) begin
      join_discarded[load_serial] = 1;
      joins_discarded = joins_discarded + 1;
      load_serial = -1;
    end

    // readback_join depends on readback_advance within the cycle
    #0.001;
    if (readback_join === 1'b1 && load_serial >= 0) begin
      error("read-back joined while an earlier one was waiting for its load");
    end
    if (load_serial >= 0 && readback_advance && !load_held) begin
      load_left = load_left - 1;
      if (load_left <= 0) begin
        readback_load  = 1'b1;
        load_value     = join_value(load_serial);
        loads_seen     = loads_seen + 1;
        load_serial    = -1;
      end
    end
    // The select copy may change only while the core cannot see the
    // request. At the functional ratio the request is low for longer than
    // the synchronizer's three core edges before a start.
    if (ring_period > 3.0 * core_period && previous_request_core && dut.readback_request_core === 1'b1
        && {readback_memory, readback_slice, readback_slot} !== previous_select) begin
      error("select copy changed while the core saw the request high");
    end
    previous_request_core = dut.readback_request_core === 1'b1;
    previous_select = {readback_memory, readback_slice, readback_slot};

    if (readback_join === 1'b1) begin
      if (core_reset === 1'b1) begin
        error("read-back joined while the core domain is in reset");
      end
      if (!readback_advance) begin
        error("read-back joined at an edge that does not advance");
      end
      if (join_count < JOINS) begin
        join_time[join_count]      = $realtime - 0.001 + core_period / 2.0;
        join_select[join_count]    = {7'd0, readback_memory, 5'd0, readback_slice, 6'd0, readback_slot};
        join_random[join_count]    = {draw_word(), draw_word()};
        join_discarded[join_count] = 0;
        load_serial    = join_count;
        load_left      = 1 + draw(load_delay_limit);
        join_count     = join_count + 1;
      end
    end else if (readback_join !== 1'b0 && enable_checks_on) begin
      error("readback_join unknown");
    end
  end

  always @(posedge core_clk) begin
    if (readback_load === 1'b1) begin
      readback_data <= load_value;
    end
  end

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================

  task automatic ring_cycles(input int count);
    repeat (count) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic drain();
    int cycles;
    traffic_on = 0;
    back_pressure = 0;
    cycles = 0;
    while ((send_queue.size() > 0 || ring_in_valid || expected_data.size() > 0) && cycles < DRAIN_LIMIT) begin
      ring_cycles(1);
      cycles = cycles + 1;
    end
    if (cycles >= DRAIN_LIMIT) begin
      error($sformatf("ring did not drain, %0d packets outstanding", expected_data.size()));
    end
    ring_cycles(2);
  endtask


  // START, then STATUS polled until done, then the four data words
  task automatic readback_once(input logic [31:0] select);
    send_queue.push_back(packet(0, 0, 1, SELECT_ADDRESS, select));
    send_queue.push_back(packet(0, 0, 1, START_ADDRESS, 32'd1));
    readback_complete();
  endtask

  task automatic readback_complete();
    int polls;
    drain();
    polls = 0;
    while (model_busy && polls < 400) begin
      send_queue.push_back(packet(0, 0, 0, STATUS_ADDRESS, 32'd0));
      drain();
      polls = polls + 1;
    end
    if (model_busy) begin
      error("read-back did not complete");
    end
    for (int word = 0; word < 4; word++) begin
      send_queue.push_back(packet(0, 0, 0, DATA_ADDRESS + word, 32'd0));
    end
    drain();
    if (model_known !== 4'hF) begin
      error("read-back data words not all judged");
    end
  endtask

  function automatic logic [31:0] random_select();
    return draw_word() & 32'h0107_03FF;
  endfunction

  // Polls the ring request (0) or the core acknowledge (1) at core edges
  task automatic wait_core_level(input int which, input bit level);
    int cycles;
    cycles = 0;
    while (((which == 0 ? dut.readback_request : dut.readback_acknowledge) !== level) && cycles < 2000) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
    if (cycles >= 2000) begin
      error($sformatf("read-back handshake signal %0d never reached %b", which, level));
    end
  endtask

  task automatic wait_start_accepted(input int count_before);
    int cycles;
    cycles = 0;
    while (starts_accepted == count_before && cycles < 100) begin
      ring_cycles(1);
      cycles = cycles + 1;
    end
  endtask

  task automatic queue_snapshot_and_reads();
    send_queue.push_back(packet(0, 0, 1, SNAPSHOT_ADDRESS, draw_word()));
    for (int i = 0; i < 6; i++) begin
      send_queue.push_back(packet(0, 0, 0, REQUESTS_ADDRESS + i, draw_word()));
    end
  endtask

  // Asserts the raw ring reset at a point that is not aligned to either clock
  task automatic pulse_ring_reset(input logic [47:0] first_packet);
    real offset;
    real length;
    offset = ring_period * draw(1000) / 1000.0;
    length = ring_period * (1.1 + 5.0 * draw(1000) / 1000.0);
    #(offset);
    ring_rst_n = 1'b0;
    reset_packet       = first_packet;
    reset_packet_armed = 1;
    #(length);
    ring_rst_n = 1'b1;
    while (dut.ring_reset !== 1'b0) begin
      ring_cycles(1);
    end
    ring_cycles(2);
  endtask

  // Waits for the return to idle, which takes a few cycles of the slower clock
  task automatic check_idle_handshake();
    int cycles;
    cycles = 0;
    while ((dut.request !== 1'b0 || dut.acknowledge !== 1'b0 || dut.blocked !== 1'b0
            || dut.flush !== 1'b0 || dut.u_requester.state !== 3'b000) && cycles < 40) begin
      ring_cycles(1);
      #(core_period);
      cycles = cycles + 1;
    end
    if (dut.request !== 1'b0 || dut.acknowledge !== 1'b0 || dut.blocked !== 1'b0
        || dut.flush !== 1'b0 || dut.u_requester.state !== 3'b000) begin
      error($sformatf("handshake not idle: request %b acknowledge %b blocked %b flush %b state %b",
                      dut.request, dut.acknowledge, dut.blocked, dut.flush, dut.u_requester.state));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int first_before;
    int captures_before;
    int target;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed * 7919;
    for (int i = 0; i < 16; i++) begin
      target = draw(2);
    end

    // Clock ratio, seed 1 at the functional frequencies. The slower-core
    // classes are the ones that expose late acknowledges.
    ring_period = 3.0 + 0.001 * draw(3000);
    if (seed == 1) begin
      ring_period = 4.0;
      core_period = 0.943;
    end else if (seed % 4 == 0) begin
      core_period = ring_period * (1.2 + 0.001 * draw(1300));
    end else if (seed % 4 == 1) begin
      core_period = 0.7 + 0.001 * draw(1500);
    end else if (seed % 4 == 2) begin
      core_period = ring_period * (0.7 + 0.001 * draw(600));
    end else begin
      core_period = ring_period * (2.5 + 0.001 * draw(1500));
    end
    core_period = 0.001 * $rtoi(core_period * 1000.0);
    $display("seed %0d ring_clk %0.3f ns core_clk %0.3f ns", seed, ring_period, core_period);

    // Power-up with both resets, first access as the ring reset ends
    begin_scenario("power-up reset and first access");
    send_queue.push_back(packet(0, 0, 0, CONTROL_ADDRESS, 32'hFFFF_FFFF));
    send_queue.push_back(packet(0, 0, 0, TILE_ENABLE_ADDRESS, 32'd0));
    send_queue.push_back(packet(0, 0, 0, REQUESTS_ADDRESS + 2, 32'd0));
    ring_cycles(6);
    #(ring_period * draw(1000) / 1000.0);
    ring_rst_n = 1'b1;
    while (dut.ring_reset !== 1'b0) begin
      ring_cycles(1);
    end
    #(3.0 * core_period + 0.01);
    enable_checks_on = 1;
    if (request_enable !== 1'b1 || count_enable !== 1'b1 || tile_enable !== 8'hFF) begin
      error("enables not on after ring reset");
    end
    ring_cycles(4);
    @(posedge core_clk);
    core_reset_cycles = 0;
    @(posedge core_clk);
    @(posedge core_clk);
    if (request_enable !== 1'b1 || count_enable !== 1'b1 || tile_enable !== 8'hFF) begin
      error("enables not on in the first cycle after core reset");
    end
    events_on = 1;
    drain();
    if (ring_first_accesses != 1) begin
      error("no access in the first cycle after the power-up ring reset");
    end
    end_scenario();

    // Every address read, written and read back
    begin_scenario("register sweep");
    back_pressure = 1;
    ready_percent = 60;
    for (int address = 0; address < 128; address++) begin
      send_queue.push_back(packet(0, 0, 0, address, draw_word()));
    end
    for (int address = 0; address < 128; address++) begin
      send_queue.push_back(packet(0, 0, 1, address, draw_word()));
    end
    for (int address = 0; address < 128; address++) begin
      send_queue.push_back(packet(0, 0, 0, address, draw_word()));
    end
    send_queue.push_back(packet(0, 0, 1, CONTROL_ADDRESS, 32'd3));
    send_queue.push_back(packet(0, 0, 1, TILE_ENABLE_ADDRESS, 32'hFF));
    queue_snapshot_and_reads();
    while (send_queue.size() > 0) begin
      ring_cycles(1);
    end
    drain();
    end_scenario();

    // Random traffic and back-pressure
    begin_scenario("random traffic");
    target = accepted_packets + RANDOM_PACKETS;
    traffic_on = 1;
    back_pressure = 1;
    ready_percent = 30 + draw(70);
    while (accepted_packets < target) begin
      ring_cycles(50);
      ready_percent = 30 + draw(70);
    end
    drain();
    check_idle_handshake();
    end_scenario();

    // Ring reset alone in mid-traffic
    begin_scenario("ring reset in traffic");
    traffic_on = 1;
    back_pressure = 1;
    ready_percent = 70;
    first_before = ring_first_accesses;
    for (int pulse = 0; pulse < 4; pulse++) begin
      if (pulse == 1) begin
        target = snapshot_accepted;
        while (snapshot_accepted == target) begin
          ring_cycles(1);
        end
        ring_cycles(draw(7));
      end else begin
        ring_cycles(20 + draw(60));
      end
      if (pulse == 0) begin
        pulse_ring_reset(packet(0, 0, 0, CONTROL_ADDRESS, 32'd0));
      end else if (pulse == 1) begin
        pulse_ring_reset(packet(0, 0, 1, SNAPSHOT_ADDRESS, 32'd0));
      end else if (pulse == 2) begin
        pulse_ring_reset(packet(0, 0, 0, REQUESTS_ADDRESS + draw(6), 32'd0));
      end else begin
        pulse_ring_reset(packet(2, 0, 0, TILE_ENABLE_ADDRESS, 32'd0));
      end
      queue_snapshot_and_reads();
      ring_cycles(40);
    end
    if (ring_first_accesses - first_before != 4) begin
      error($sformatf("%0d of 4 ring resets had an access in the first cycle", ring_first_accesses - first_before));
    end
    drain();
    ring_cycles(20);
    check_idle_handshake();
    end_scenario();

    // Core reset alone in mid-traffic
    begin_scenario("core reset in traffic");
    traffic_on = 1;
    back_pressure = 1;
    ready_percent = 70;
    for (int pulse = 0; pulse < 4; pulse++) begin
      if (pulse == 1 || pulse == 3) begin
        target = snapshot_accepted;
        while (snapshot_accepted == target) begin
          ring_cycles(1);
        end
        ring_cycles(draw(4));
      end else begin
        ring_cycles(20 + draw(60));
      end
      @(posedge core_clk);
      core_reset_cycles = (pulse == 3) ? 1 : 1 + draw(40);
      while (core_reset_cycles > 0 || core_reset !== 1'b0) begin
        @(posedge core_clk);
      end
      queue_snapshot_and_reads();
      ring_cycles(40);
    end
    drain();
    queue_snapshot_and_reads();
    drain();
    ring_cycles(20);
    check_idle_handshake();
    end_scenario();

    // Ring reset while a snapshot request is crossing, SNAPSHOT straight after.
    // The assertion point sweeps two ring cycles and the length grows.
    begin_scenario("ring reset during snapshot request");
    traffic_on = 0;
    back_pressure = 0;
    first_before = ring_first_accesses;
    for (int pulse = 0; pulse < 24; pulse++) begin
      send_queue.push_back(packet(0, 0, 1, SNAPSHOT_ADDRESS, 32'd0));
      wait (dut.request === 1'b1);
      #(ring_period * ((pulse % 8) * 0.25 + 0.01 * draw(20)));
      ring_rst_n = 1'b0;
      reset_packet       = packet(0, 0, 1, SNAPSHOT_ADDRESS, 32'd0);
      reset_packet_armed = 1;
      #(ring_period * (1.05 + 0.6 * (pulse / 8) + 0.01 * draw(20)));
      ring_rst_n = 1'b1;
      while (dut.ring_reset !== 1'b0) begin
        ring_cycles(1);
      end
      for (int i = 0; i < 6; i++) begin
        send_queue.push_back(packet(0, 0, 0, REQUESTS_ADDRESS + i, 32'd0));
      end
      drain();
    end
    if (ring_first_accesses - first_before != 24) begin
      error($sformatf("%0d of 24 ring resets had an access in the first cycle", ring_first_accesses - first_before));
    end
    check_idle_handshake();
    end_scenario();

    // Short core reset as the core acknowledges or as the request falls, with
    // snapshots queued behind
    begin_scenario("core reset during snapshot handshake");
    for (int pulse = 0; pulse < 24; pulse++) begin
      queue_snapshot_and_reads();
      queue_snapshot_and_reads();
      if (pulse % 2 == 0) begin
        wait (dut.request === 1'b1);
        wait (dut.request === 1'b0);
      end else begin
        wait (dut.acknowledge === 1'b1);
      end
      repeat ((pulse / 2) % 4) begin
        @(posedge core_clk);
      end
      core_reset_cycles = 1 + (pulse / 8) % 2;
      drain();
    end
    check_idle_handshake();
    end_scenario();

    // SNAPSHOT while the core is held in reset
    begin_scenario("snapshot during core reset");
    drain();
    @(posedge core_clk);
    core_reset_cycles = 1000000000;
    ring_cycles(6);
    captures_before = zero_captures;
    latency_check_on = 1;
    zero_read_check_on = 1;
    queue_snapshot_and_reads();
    queue_snapshot_and_reads();
    drain();
    latency_check_on = 0;
    zero_read_check_on = 0;
    if (zero_captures - captures_before != 2) begin
      error($sformatf("%0d of 2 snapshots completed with zeros", zero_captures - captures_before));
    end
    @(posedge core_clk);
    core_reset_cycles = 0;
    @(posedge core_clk);
    queue_snapshot_and_reads();
    drain();
    ring_cycles(10);
    queue_snapshot_and_reads();
    drain();
    end_scenario();

    // Read-backs with join-to-load delays of 1 to 40 core cycles
    begin_scenario("read-back");
    for (int index = 0; index < 16; index++) begin
      readback_once(random_select());
    end
    end_scenario();

    // STARTs while busy, then a select write; the held load keeps it busy
    begin_scenario("read-back start while busy");
    target = starts_ignored;
    load_held = 1;
    send_queue.push_back(packet(0, 0, 1, SELECT_ADDRESS, 32'h0100_0105));
    send_queue.push_back(packet(0, 0, 1, START_ADDRESS, 32'd1));
    for (int index = 0; index < 6; index++) begin
      send_queue.push_back(packet(0, 0, 1, START_ADDRESS, 32'hFFFF_FFFF));
    end
    send_queue.push_back(packet(0, 0, 1, SELECT_ADDRESS, 32'h0004_01FF));
    for (int index = 0; index < 4; index++) begin
      send_queue.push_back(packet(0, 0, 1, START_ADDRESS, 32'd1));
    end
    send_queue.push_back(packet(0, 0, 0, STATUS_ADDRESS, 32'd0));
    drain();
    ring_cycles(20);
    if (!model_busy) begin
      error("read-back completed while its load was held");
    end
    load_held = 0;
    readback_complete();
    if (start_select !== 32'h0100_0105 || starts_ignored - target != 10) begin
      error($sformatf("start while busy: select %h, %0d of 10 STARTs ignored", start_select, starts_ignored - target));
    end
    send_queue.push_back(packet(0, 0, 1, START_ADDRESS, 32'd1));
    readback_complete();
    if (start_select !== 32'h0004_01FF) begin
      error("the select written while busy did not serve the next START");
    end
    end_scenario();

    // Core resets in the phases of the handshake: request rising, read
    // waiting for its load, 0 to 2 core edges after the acknowledge rises,
    // request falling and 0 to 2 core edges after the acknowledge falls.
    // A START follows each reset.
    begin_scenario("core reset in mid-read");
    hold_percent = 10;
    for (int pulse = 0; pulse < 25; pulse++) begin
      int phase;
      phase = pulse % 5;
      target = starts_accepted;
      send_queue.push_back(packet(0, 0, 1, SELECT_ADDRESS, random_select()));
      send_queue.push_back(packet(0, 0, 1, START_ADDRESS, 32'd1));
      if (phase == 0) begin
        wait_core_level(0, 1);
        repeat (draw(3)) begin
          @(posedge core_clk);
        end
      end else if (phase == 1) begin
        load_held = 1;
        wait (load_serial >= 0);
        repeat (1 + draw(4)) begin
          @(posedge core_clk);
        end
      end else if (phase == 2) begin
        wait_core_level(1, 1);
        repeat (draw(3)) begin
          @(posedge core_clk);
        end
      end else if (phase == 3) begin
        wait_core_level(1, 1);
        wait_core_level(0, 0);
      end else begin
        wait_core_level(1, 1);
        wait_core_level(1, 0);
        repeat (draw(3)) begin
          @(posedge core_clk);
        end
      end
      @(negedge core_clk);
      core_reset_cycles = 1 + draw(2);
      while (core_reset_cycles > 0 || core_reset !== 1'b0) begin
        @(posedge core_clk);
      end
      load_held = 0;
      send_queue.push_back(packet(0, 0, 1, START_ADDRESS, 32'd1));
      readback_complete();
    end
    hold_percent = 0;
    end_scenario();

    // Ring resets in the four phases, a START as the first packet after each
    begin_scenario("ring reset in mid-read");
    first_before = ring_first_accesses;
    for (int pulse = 0; pulse < 24; pulse++) begin
      int phase;
      phase = pulse % 4;
      target = starts_accepted;
      send_queue.push_back(packet(0, 0, 1, SELECT_ADDRESS, random_select() | 32'd1));
      send_queue.push_back(packet(0, 0, 1, START_ADDRESS, 32'd1));
      if (phase == 0) begin
        wait_start_accepted(target);
      end else if (phase == 1) begin
        load_held = 1;
        wait (load_serial >= 0);
      end else begin
        target = loads_seen;
        wait (loads_seen != target);
        if (phase == 3) begin
          #(ring_period * 2.0);
        end
      end
      fork
        begin
          #(ring_period * 2.5);
          load_held = 0;
        end
      join_none
      pulse_ring_reset(packet(0, 0, 1, START_ADDRESS, 32'd1));
      send_queue.push_back(packet(0, 0, 0, SELECT_ADDRESS, 32'd0));
      readback_complete();
      if (start_select !== 32'd0) begin
        error("the read after a ring reset did not use the reset select");
      end
    end
    if (ring_first_accesses - first_before != 24) begin
      error($sformatf("%0d of 24 ring resets had a START in the first cycle", ring_first_accesses - first_before));
    end
    end_scenario();

    // Ring reset while a joined read waits for its load for longer than the
    // flush round trip. The load is released 0 to 3 core edges after the
    // core sees the flush, and the START after the reset has select 0.
    begin_scenario("ring reset under a held load");
    for (int pulse = 0; pulse < 12; pulse++) begin
      int release_edges;
      release_edges = pulse % 4;
      send_queue.push_back(packet(0, 0, 1, SELECT_ADDRESS, random_select() | 32'h0000_0100));
      send_queue.push_back(packet(0, 0, 1, START_ADDRESS, 32'd1));
      load_held = 1;
      wait (load_serial >= 0);
      fork
        begin
          wait (dut.readback_flush_core === 1'b1);
          repeat (release_edges) begin
            @(posedge core_clk);
          end
          @(negedge core_clk);
          load_held = 0;
        end
      join_none
      pulse_ring_reset(packet(0, 0, 1, START_ADDRESS, 32'd1));
      readback_complete();
      if (start_select !== 32'd0) begin
        error("the read after a ring reset did not use the reset select");
      end
    end
    end_scenario();

    // Quiet ring, both sides idle
    begin_scenario("idle after traffic");
    events_on = 0;
    drain();
    ring_cycles(30);
    check_idle_handshake();
    if (expected_data.size() != 0) begin
      error("packets outstanding at the end");
    end
    send_queue.push_back(packet(0, 0, 0, STATUS_ADDRESS, 32'd0));
    drain();
    if (model_busy || load_serial >= 0) begin
      error("read-back still in flight at the end");
    end
    end_scenario();

    $display("seed %0d: %0d packets accepted, %0d delivered, %0d discarded by ring reset, %0d counter copies, %0d zero copies",
             seed, accepted_packets, delivered_packets, discarded_packets, counter_captures, zero_captures);
    $display("seed %0d: %0d read-backs started and %0d completed, %0d joins, %0d discarded by core reset, %0d STARTs ignored while busy",
             seed, starts_taken, readbacks_completed, join_count, joins_discarded, starts_ignored);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #(500000.0);
    error("watchdog expired");
    failed = failed + 1;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
