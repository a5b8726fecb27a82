// ============================================================================
// transform_input_register.sv : ray and node header beside the transform
// ============================================================================

module transform_input_register (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         in_valid,
  input  logic [255:0] in_ray,
  input  logic [119:0] in_node,

  output logic         out_valid,
  output logic [255:0] out_ray,
  output logic [119:0] out_node
);

  logic valid_clk;
  logic data_clk;

  always_ff @(posedge valid_clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  clock_gate u_valid_gate (
    .clk         (core_clk),
    .enable      (((in_valid | out_valid) & ~hold) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge data_clk) begin
    out_ray  <= in_ray;
    out_node <= in_node;
  end

  clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (in_valid & ~hold),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

endmodule
