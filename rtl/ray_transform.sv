// ============================================================================
// ray_transform.sv : ray-node transform onto the tile ray bus
// ============================================================================

module ray_transform (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_ray,
  input  logic [119:0] in_node,
  output logic         out_valid,
  output logic [341:0] out_bus
);

  logic reset;

  assign reset = ~rst_n;

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  // stage_valid[k] belongs to edge 4 + k; hold is registered by the caller
  logic       control_clock;
  logic [3:0] stage_valid;
  logic [3:0] stage_enable;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~hold | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], in_valid};
    end
  end

  assign out_valid    = stage_valid[3];
  assign stage_enable = {stage_valid[2:0], in_valid} & {4{~hold}};

  // --------------------------------------------------------------------------
  // Axes
  // --------------------------------------------------------------------------

  for (genvar axis = 0; axis < 3; axis++) begin : axis_transform
    transform_axis u_axis (
      .clk           (clk),
      .scan_en       (scan_en),
      .stage_enable  (stage_enable),
      .node_origin   (in_node[32 * axis +: 32]),
      .node_exponent (in_node[96 + 8 * axis +: 8]),
      .ray_origin    (in_ray[32 * axis +: 32]),
      .reciprocal    (in_ray[96 + 32 * axis +: 32]),
      .axis_bus      (out_bus[98 * axis +: 98])
    );
  end

  // --------------------------------------------------------------------------
  // Ray limits
  // --------------------------------------------------------------------------

  logic [31:0] tmin;
  logic [31:0] tmax;
  logic [23:0] tmin_lo;
  logic [23:0] tmax_hi;

  assign tmin = in_ray[223:192];
  assign tmax = in_ray[255:224];

  // FP32 subnormals read as exponent 0, which is below the FP24 range.
  round_fp24 u_tmin (
    .sign     (tmin[31]),
    .away     (tmin[31]),
    .exponent ({2'b00, tmin[30:23]}),
    .fraction (tmin[22:8]),
    .inexact  (|tmin[7:0]),
    .zero     (tmin[30:0] == 31'd0),
    .infinite (tmin[30:0] == 31'h7F800000),
    .nan      ((tmin[30:23] == 8'hFF) & (tmin[22:0] != 23'd0)),
    .value    (tmin_lo)
  );

  round_fp24 u_tmax (
    .sign     (tmax[31]),
    .away     (~tmax[31]),
    .exponent ({2'b00, tmax[30:23]}),
    .fraction (tmax[22:8]),
    .inexact  (|tmax[7:0]),
    .zero     (tmax[30:0] == 31'd0),
    .infinite (tmax[30:0] == 31'h7F800000),
    .nan      ((tmax[30:23] == 8'hFF) & (tmax[22:0] != 23'd0)),
    .value    (tmax_hi)
  );

  // limit delay, edges 4 to 7
  logic [4:0][47:0] limits;

  assign limits[0] = {tmax_hi, tmin_lo};

  for (genvar stage = 0; stage < 4; stage++) begin : limit_delay
    logic        limit_clock;
    logic [47:0] limit_data;

    clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (limit_clock)
    );

    always_ff @(posedge limit_clock) begin
      limit_data <= limits[stage];
    end

    assign limits[stage+1] = limit_data;
  end

  assign out_bus[341:294] = limits[4];

endmodule
