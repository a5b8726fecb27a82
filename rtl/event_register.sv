// ============================================================================
// event_register.sv : core events for the ring counters
// ============================================================================

module event_register (
  input  logic         core_clk,
  input  logic         core_reset,

  input  logic         request_accept,
  input  logic         result_delivered,
  input  logic [231:0] result_data,
  input  logic         held,
  input  logic         node_written,
  input  logic         ray_written,

  output logic         event_request,
  output logic         event_result,
  output logic [3:0]   event_hits,
  output logic         event_hold,
  output logic         event_node_fill,
  output logic         event_ray_load
);

  logic [3:0] hit_lanes;

  // Hit lanes delivered
  always_comb begin
    hit_lanes = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      hit_lanes = hit_lanes + {3'd0, result_data[8 + 28*lane + 27]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      event_request   <= 1'b0;
      event_result    <= 1'b0;
      event_hits      <= 4'd0;
      event_hold      <= 1'b0;
      event_node_fill <= 1'b0;
      event_ray_load  <= 1'b0;
    end else begin
      event_request   <= request_accept;
      event_result    <= result_delivered;
      event_hits      <= result_delivered ? hit_lanes : 4'd0;
      event_hold      <= held;
      event_node_fill <= node_written;
      event_ray_load  <= ray_written;
    end
  end

endmodule
