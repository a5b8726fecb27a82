// ============================================================================
// transform_check.sv : ray_transform against the model's transform vectors
// ============================================================================

`timescale 1ns/1ps

module transform_check;

  localparam int MAX_LINES = 8192;
  localparam int WATCHDOG  = 200000;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  // line: ray[255:0], node[119:0], bus[341:0]
  logic [717:0] vectors [MAX_LINES];
  int           lines;
  string        vector_file;
  int           seed;

  // comment lines start with //, every other line is one hex vector
  task automatic read_vectors();
    int           handle;
    string        text;
    logic [717:0] value;
    handle = $fopen(vector_file, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", vector_file);
      $finish;
    end
    lines = 0;
    while (!$feof(handle) && lines < MAX_LINES) begin
      text = "";
      void'($fgets(text, handle));
      if (text.len() >= 180 && text.substr(0, 1) != "//") begin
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
  // Transform
  // --------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         hold;
  logic         in_valid;
  logic [255:0] in_ray;
  logic [119:0] in_node;
  logic         out_valid;
  logic [341:0] out_bus;

  ray_transform u_transform (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (hold),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ray    (in_ray),
    .in_node   (in_node),
    .out_valid (out_valid),
    .out_bus   (out_bus)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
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
  logic hold_edge;
  logic reset_edge;
  logic reset_done;
  logic reset_next;
  int   hold_left;
  int   cycle;

  task automatic drive_idle();
    in_valid = 1'b0;
    for (int word = 0; word < 9; word++) begin
      in_ray[31 * word +: 31] = 31'($urandom);
    end
    for (int word = 0; word < 4; word++) begin
      in_node[31 * word +: 31] = 31'($urandom);
    end
  endtask

  task automatic drive_line(int line);
    in_valid = 1'b1;
    in_ray   = vectors[line][717:462];
    in_node  = vectors[line][461:342];
  endtask

  task automatic mismatch(string message);
    failed++;
    if (failed <= 20) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endtask

  // fields of the bus that differ, for the report
  function automatic string bus_difference(logic [341:0] actual, logic [341:0] model);
    string text;
    string names [6];
    names = '{"scale_lo", "offset_lo", "scale_hi", "offset_hi", "flag", "sigma"};
    text = "";
    for (int axis = 0; axis < 3; axis++) begin
      for (int field = 0; field < 4; field++) begin
        logic [23:0] got;
        logic [23:0] want;
        got  = actual[98 * axis + 24 * field +: 24];
        want = model[98 * axis + 24 * field +: 24];
        if (got !== want) begin
          text = {text, $sformatf(" axis %0d %s %06h model %06h", axis, names[field], got, want)};
        end
      end
      for (int field = 0; field < 2; field++) begin
        logic bit_value;
        bit_value = actual[98 * axis + 96 + field];
        if (bit_value !== model[98 * axis + 96 + field]) begin
          text = {text, $sformatf(" axis %0d %s %b", axis, names[4 + field], bit_value)};
        end
      end
    end
    if (actual[317:294] !== model[317:294]) begin
      text = {text, $sformatf(" tmin %06h model %06h", actual[317:294], model[317:294])};
    end
    if (actual[341:318] !== model[341:318]) begin
      text = {text, $sformatf(" tmax %06h model %06h", actual[341:318], model[341:318])};
    end
    return text;
  endfunction

  task automatic check_result(int line);
    checked++;
    if (out_bus === vectors[line][341:0]) begin
      passed++;
    end else begin
      mismatch($sformatf("line %0d%s", line + 2, bus_difference(out_bus, vectors[line][341:0])));
    end
  endtask

  initial begin
    passed       = 0;
    failed       = 0;
    checked      = 0;
    next_line    = 0;
    current_line = -1;
    hold         = 1'b0;
    hold_left    = 0;
    reset_done   = 1'b0;
    rst_n        = 1'b0;
    drive_idle();

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (cycle = 0; cycle < WATCHDOG; cycle++) begin
      hold_edge = hold;
      @(posedge clk);
      #1;
      reset_edge = ~rst_n;

      // A held edge keeps every register, a reset clears them even when held.
      if (reset_edge) begin
        if (out_valid !== 1'b0) begin
          mismatch("out_valid not cleared by reset");
        end
      end else if (!hold_edge) begin
        if (in_valid) begin
          expected.push_back(current_line);
        end
        if (out_valid === 1'b1) begin
          if (expected.size() == 0) begin
            mismatch("result with nothing in flight");
          end else begin
            check_result(expected.pop_front());
          end
        end else if (out_valid !== 1'b0) begin
          mismatch("out_valid unknown");
        end
      end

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

      // one reset in mid-traffic, taken while the pipeline is held
      reset_next = !reset_done && next_line >= lines / 3 && hold;
      if (reset_next) begin
        reset_done = 1'b1;
        if (expected.size() > 0) begin
          next_line = expected[0];
        end else if (in_valid && hold_edge) begin
          next_line = current_line;
        end
        expected.delete();
      end
      rst_n = ~reset_next;

      // new inputs only where the pipeline took the old ones; the first
      // cycle after the reset always carries a request
      if (reset_next) begin
        drive_idle();
        in_valid     = 1'b1;
        current_line = -1;
      end else if (reset_edge || !hold_edge) begin
        if (next_line < lines && (reset_edge || $urandom_range(99) < 85)) begin
          current_line = next_line;
          next_line++;
          drive_line(current_line);
        end else begin
          drive_idle();
        end
      end

      if (next_line >= lines && expected.size() == 0 && !in_valid) begin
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
