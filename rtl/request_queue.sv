// ============================================================================
// request_queue.sv : two-entry request input queue
// ============================================================================

module request_queue #(
  parameter int NODE_SLOT_WIDTH = 9
) (
  input  logic                       core_clk,
  input  logic                       core_reset,
  input  logic                       scan_en,
  input  logic                       hold,

  input  logic                       push,
  input  logic [7:0]                 push_ray,
  input  logic [NODE_SLOT_WIDTH-1:0] push_node,
  input  logic                       pop,

  output logic                       head_valid,
  output logic [7:0]                 head_ray,
  output logic [NODE_SLOT_WIDTH-1:0] head_node,
  output logic                       second_valid,
  output logic [NODE_SLOT_WIDTH-1:0] second_node
);

  logic [7:0]                 second_ray;
  logic                       change;
  logic                       head_load;
  logic                       second_load;
  logic                       head_valid_next;
  logic                       second_valid_next;
  logic                       valid_clk;
  logic                       head_clk;
  logic                       second_clk;

  assign change = (push | pop) & ~hold;

  // Entry moves
  assign head_load   = pop | ~head_valid;
  assign second_load = push & (pop ? second_valid : head_valid);

  assign head_valid_next   = pop ? (second_valid | push) : (head_valid | push);
  assign second_valid_next = pop ? (second_valid & push) : (second_valid | (head_valid & push));

  // Valid bits
  always_ff @(posedge valid_clk) begin
    if (core_reset) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid   <= head_valid_next;
      second_valid <= second_valid_next;
    end
  end

  clock_gate u_valid_gate (
    .clk         (core_clk),
    .enable      (change | core_reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  // Head entry
  always_ff @(posedge head_clk) begin
    head_ray  <= second_valid ? second_ray : push_ray;
    head_node <= second_valid ? second_node : push_node;
  end

  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (change & head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // Second entry
  always_ff @(posedge second_clk) begin
    second_ray  <= push_ray;
    second_node <= push_node;
  end

  clock_gate u_second_gate (
    .clk         (core_clk),
    .enable      (change & second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

endmodule
