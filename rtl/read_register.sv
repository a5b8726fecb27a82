// ============================================================================
// read_register.sv : read tracking and memory column read registers
// ============================================================================

module read_register (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         read_issue,
  input  logic [7:0]   read_ray_slot,
  input  logic [511:0] node_word,
  input  logic [255:0] ray_word,

  output logic         valid,
  output logic [7:0]   ray_slot,
  output logic [511:0] node,
  output logic [255:0] ray
);

  logic       issue_valid;
  logic [7:0] issue_ray_slot;
  logic       issue_clk;
  logic       control_clk;
  logic       data_clk;

  // Read in flight
  always_ff @(posedge issue_clk) begin
    if (core_reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= read_issue;
    end
    issue_ray_slot <= read_ray_slot;
  end

  clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (((read_issue | issue_valid) & ~hold) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  // Read data control
  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      valid <= 1'b0;
    end else begin
      valid <= issue_valid;
    end
    ray_slot <= issue_ray_slot;
  end

  clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      (((issue_valid | valid) & ~hold) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Read data
  // Macro outputs are taken only in the cycle after a read, because the
  // kit model drives unknown data on cycles without an access.
  always_ff @(posedge data_clk) begin
    node <= node_word;
    ray  <= ray_word;
  end

  clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (issue_valid & ~hold),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

endmodule
