// ============================================================================
// hold_distribution.sv : result back-pressure hold registers
// ============================================================================

module hold_distribution (
  input  logic core_clk,
  input  logic core_reset,
  input  logic result_valid,
  input  logic result_ready,

  output logic hold_root,
  output logic hold_memory,
  output logic hold_transform,
  output logic hold_south_row,
  output logic hold_north_row,
  output logic hold_result
);

  // First level
  // Set only while a result is offered and refused, so an idle block with
  // result_ready low is never held.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      hold_root <= 1'b0;
    end else begin
      hold_root <= result_valid & ~result_ready;
    end
  end

  // Second level
  // One register in each region of the top. The tiles register hold_root
  // themselves at the same edge, so every pipeline register stops together.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      hold_memory    <= 1'b0;
      hold_transform <= 1'b0;
      hold_south_row <= 1'b0;
      hold_north_row <= 1'b0;
      hold_result    <= 1'b0;
    end else begin
      hold_memory    <= hold_root;
      hold_transform <= hold_root;
      hold_south_row <= hold_root;
      hold_north_row <= hold_root;
      hold_result    <= hold_root;
    end
  end

endmodule
