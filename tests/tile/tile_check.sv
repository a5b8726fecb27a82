// ============================================================================
// tile_check.sv : box_tile against the model's tile vectors
// ============================================================================

`timescale 1ns/1ps

module tile_check;

  localparam int MAX_LINES = 8192;
  localparam int WATCHDOG  = 200000;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  // line: bus[341:0], child_valid, child_box[47:0], hit, hit_distance[23:0]
  logic [415:0] vectors [MAX_LINES];
  int           lines;
  string        vector_file;
  int           seed;

  // comment lines start with //, every other line is one hex vector
  task automatic read_vectors();
    int           handle;
    string        text;
    logic [415:0] value;
    handle = $fopen(vector_file, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", vector_file);
      $finish;
    end
    lines = 0;
    while (!$feof(handle) && lines < MAX_LINES) begin
      text = "";
      void'($fgets(text, handle));
      if (text.len() >= 104 && text.substr(0, 1) != "//") begin
        if ($sscanf(text, "%h", value) == 1) begin
          vectors[lines] = value;
          lines++;
        end
      end
    end
    $fclose(handle);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $display("FAIL no +vectors= file given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_vectors();
    if (lines == 0) begin
      $display("FAIL no vectors read from %s", vector_file);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Tile
  // --------------------------------------------------------------------------

  logic         core_clk;
  logic         core_rst_n;
  logic         hold;
  logic         ray_in_valid;
  logic [341:0] ray_in_data;
  logic         child_valid;
  logic [47:0]  child_box;
  logic         ray_out_valid;
  logic [341:0] ray_out_data;
  logic         hit_valid;
  logic         hit;
  logic [23:0]  hit_distance;
  logic [3:0]   scan_out;

  box_tile u_tile (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hold          (hold),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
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

  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = ~core_clk;
  end

  // --------------------------------------------------------------------------
  // Stimulus and checks
  // --------------------------------------------------------------------------

  int   passed;
  int   failed;
  int   checked;
  int   next_line;
  int   current_line;
  int   expected [$];
  logic hold_q;
  logic reset_edge;
  logic reset_done;
  logic reset_next;
  int   hold_left;
  int   cycle;

  task automatic drive_idle();
    ray_in_valid = 1'b0;
    child_valid  = 1'($urandom);
    for (int word = 0; word < 11; word++) begin
      ray_in_data[31 * word +: 31] = 31'($urandom);
    end
    child_box = {$urandom, $urandom};
  endtask

  task automatic drive_line(int line);
    ray_in_valid = 1'b1;
    ray_in_data  = vectors[line][415:74];
    child_valid  = vectors[line][73];
    child_box    = vectors[line][72:25];
  endtask

  task automatic mismatch(string message);
    failed++;
    if (failed <= 20) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check_result(int line);
    logic        expected_hit;
    logic [23:0] expected_distance;
    expected_hit      = vectors[line][24];
    expected_distance = vectors[line][23:0];
    checked++;
    if (hit === expected_hit && hit_distance === expected_distance) begin
      passed++;
    end else begin
      mismatch($sformatf("line %0d hit %b distance %06h, model hit %b distance %06h",
                         line + 2, hit, hit_distance, expected_hit, expected_distance));
    end
  endtask

  // checks after an edge that the tile was free to take
  task automatic check_edge();
    if (ray_in_valid) begin
      expected.push_back(current_line);
      if (ray_out_valid !== 1'b1 || ray_out_data !== vectors[current_line][415:74]) begin
        mismatch($sformatf("hop register at line %0d", current_line + 2));
      end
    end else if (ray_out_valid !== 1'b0) begin
      mismatch("ray_out_valid set after an idle cycle");
    end
    if (hit_valid === 1'b1) begin
      if (expected.size() == 0) begin
        mismatch("result with nothing in flight");
      end else begin
        check_result(expected.pop_front());
      end
    end else if (hit_valid !== 1'b0) begin
      mismatch("hit_valid unknown");
    end
  endtask

  initial begin
    passed       = 0;
    failed       = 0;
    checked      = 0;
    next_line    = 0;
    current_line = -1;
    hold         = 1'b0;
    hold_q       = 1'b0;
    hold_left    = 0;
    reset_done   = 1'b0;
    core_rst_n   = 1'b0;
    drive_idle();

    repeat (3) @(posedge core_clk);
    #1 core_rst_n = 1'b1;

    for (cycle = 0; cycle < WATCHDOG; cycle++) begin
      @(posedge core_clk);
      #1;
      reset_edge = ~core_rst_n;

      // A held tile keeps every register, a reset clears it even when held.
      if (reset_edge) begin
        if (ray_out_valid !== 1'b0 || hit_valid !== 1'b0 || hit !== 1'b0) begin
          mismatch("outputs not cleared by reset");
        end
      end else if (!hold_q) begin
        check_edge();
      end
      hold_q = reset_edge ? 1'b0 : hold;

      // one reset in mid-traffic, taken while the tile is held
      reset_next = !reset_done && next_line >= lines / 3 && hold_q;
      if (reset_next) begin
        reset_done = 1'b1;
        if (expected.size() > 0) begin
          next_line = expected[0];
        end else if (ray_in_valid) begin
          next_line = current_line;
        end
        expected.delete();
      end
      core_rst_n = ~reset_next;

      // hold pulses of one to four cycles
      if (hold_left > 0) begin
        hold_left--;
        hold = 1'b1;
      end else if ($urandom_range(99) < 12) begin
        hold_left = $urandom_range(3);
        hold = 1'b1;
      end else begin
        hold = 1'b0;
      end

      // new inputs only where the tile took the old ones; the first cycle
      // after the reset always carries a ray
      if (reset_next) begin
        drive_idle();
        ray_in_valid = 1'b1;
        current_line = -1;
      end else if (reset_edge || !hold_q) begin
        if (next_line < lines && (reset_edge || $urandom_range(99) < 85)) begin
          current_line = next_line;
          next_line++;
          drive_line(current_line);
        end else begin
          drive_idle();
        end
      end

      if (next_line >= lines && expected.size() == 0 && !ray_in_valid) begin
        break;
      end
    end

    if (cycle >= WATCHDOG) begin
      mismatch($sformatf("watchdog expired with %0d results in flight", expected.size()));
    end
    if (!reset_done) begin
      mismatch("the reset in mid-traffic never happened");
    end
    if (checked != lines) begin
      mismatch($sformatf("%0d results checked for %0d lines", checked, lines));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
