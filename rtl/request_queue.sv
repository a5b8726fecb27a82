// ============================================================================
// request_queue.sv : request capture register and two-entry queue
// ============================================================================

module request_queue #(
  parameter int NODE_SLOT_WIDTH = 9
) (
  input  logic                       core_clk,
  input  logic                       core_reset,
  input  logic                       capture_reset,
  input  logic                       scan_en,
  input  logic                       hold,
  input  logic                       capture_hold,

  input  logic                       request_valid,
  input  logic                       request_ready,
  input  logic [7:0]                 request_ray,
  input  logic [NODE_SLOT_WIDTH-1:0] request_node,

  input  logic                       read_issue,

  output logic                       captured,
  output logic [NODE_SLOT_WIDTH-1:0] captured_node,
  output logic                       head_valid,
  output logic [NODE_SLOT_WIDTH-1:0] head_node,
  output logic                       second_valid,
  output logic [NODE_SLOT_WIDTH-1:0] second_node,
  output logic [7:0]                 oldest_ray,
  output logic [NODE_SLOT_WIDTH-1:0] oldest_node
);

  // ==========================================================================
  // Capture register
  // ==========================================================================

  logic       captured_valid;
  logic       captured_ready;
  logic [7:0] captured_ray;

  capture_register #(
    .WIDTH (8 + NODE_SLOT_WIDTH)
  ) u_capture (
    .core_clk       (core_clk),
    .core_reset     (capture_reset),
    .scan_en        (scan_en),
    .hold           (capture_hold),
    .valid          (request_valid),
    .ready          (request_ready),
    .data           ({request_ray, request_node}),
    .captured_valid (captured_valid),
    .captured_ready (captured_ready),
    .captured_data  ({captured_ray, captured_node})
  );

  assign captured = captured_valid & captured_ready;

  // ==========================================================================
  // Queue
  // ==========================================================================

  // The oldest request is the head, or the capture register while the queue
  // is empty. A captured request that is not read at once joins the queue.
  logic [7:0] head_ray;
  logic [7:0] second_ray;
  logic       pop;
  logic       push;
  logic       change;
  logic       head_load;
  logic       second_load;
  logic       head_valid_next;
  logic       second_valid_next;
  logic       valid_clk;
  logic       head_clk;
  logic       second_clk;

  assign oldest_ray  = head_valid ? head_ray : captured_ray;
  assign oldest_node = head_valid ? head_node : captured_node;

  assign pop    = read_issue & head_valid;
  assign push   = captured & ~(read_issue & ~head_valid);
  assign change = (pop | push) & ~hold;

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
    head_ray  <= second_valid ? second_ray : captured_ray;
    head_node <= second_valid ? second_node : captured_node;
  end

  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (change & head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // Second entry
  always_ff @(posedge second_clk) begin
    second_ray  <= captured_ray;
    second_node <= captured_node;
  end

  clock_gate u_second_gate (
    .clk         (core_clk),
    .enable      (change & second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

endmodule
