// ============================================================================
// event_counters.sv : core domain event counters
// ============================================================================

module event_counters (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         count_enable,

  input  logic         event_request,
  input  logic         event_result,
  input  logic [3:0]   event_hits,
  input  logic         event_hold,
  input  logic         event_node_fill,
  input  logic         event_ray_load,

  output logic [191:0] counters
);

  // Increments in register order
  logic [3:0] increment [6];

  assign increment[0] = {3'd0, event_request};
  assign increment[1] = {3'd0, event_result};
  assign increment[2] = event_hits;
  assign increment[3] = {3'd0, event_hold};
  assign increment[4] = {3'd0, event_node_fill};
  assign increment[5] = {3'd0, event_ray_load};

  // Counters
  for (genvar i = 0; i < 6; i++) begin : g_counter
    logic [31:0] count;
    logic        count_gate_enable;
    logic        count_clock;

    assign count_gate_enable = reset || (count_enable && (increment[i] != 4'd0));

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_gate_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (reset) begin
        count <= 32'd0;
      end else begin
        count <= count + {28'd0, increment[i]};
      end
    end

    assign counters[32*i +: 32] = count;
  end

endmodule
