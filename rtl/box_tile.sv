// ============================================================================
// box_tile.sv : ray bus hop and one child box test
// ============================================================================

module box_tile (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hold,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         ray_in_valid,
  input  logic [341:0] ray_in_data,
  output logic         ray_out_valid,
  output logic [341:0] ray_out_data,

  input  logic         child_valid,
  input  logic [47:0]  child_box,

  output logic         hit_valid,
  output logic         hit,
  output logic [23:0]  hit_distance
);

  // Chains are stitched after synthesis, so the scan inputs stay open here.
  assign scan_out = 4'd0;

  logic reset;

  assign reset = ~core_rst_n;

  // --------------------------------------------------------------------------
  // Hold register
  // --------------------------------------------------------------------------

  // This flop runs on the free clock because it is what stops the others.
  logic hold_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= hold;
    end
  end

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  // stage_valid[k] and stage_active[k] belong to edge E + k
  logic       control_clock;
  logic [3:0] stage_valid;
  logic [3:0] stage_active;

  clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      (~hold_q | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      stage_valid  <= 4'd0;
      stage_active <= 4'd0;
      hit_valid    <= 1'b0;
    end else begin
      stage_valid  <= {stage_valid[2:0], ray_in_valid};
      stage_active <= {stage_active[2:0], ray_in_valid & child_valid};
      hit_valid    <= stage_valid[3];
    end
  end

  assign ray_out_valid = stage_valid[0];

  logic       hop_enable;
  logic       child_enable;
  logic [2:0] stage_enable;

  assign hop_enable   = ray_in_valid & ~hold_q;
  assign child_enable = ray_in_valid & child_valid & ~hold_q;
  assign stage_enable = stage_active[2:0] & {3{~hold_q}};

  // --------------------------------------------------------------------------
  // Hop register
  // --------------------------------------------------------------------------

  // one gate per axis field and one for the ray limits
  for (genvar group_index = 0; group_index < 4; group_index++) begin : hop_group
    localparam int LOW   = 98 * group_index;
    localparam int WIDTH = (group_index == 3) ? 48 : 98;

    logic             hop_clock;
    logic [WIDTH-1:0] hop_data;

    clock_gate u_hop_gate (
      .clk         (core_clk),
      .enable      (hop_enable),
      .test_enable (scan_en),
      .gated_clk   (hop_clock)
    );

    always_ff @(posedge hop_clock) begin
      hop_data <= ray_in_data[LOW +: WIDTH];
    end

    assign ray_out_data[LOW +: WIDTH] = hop_data;
  end

  // --------------------------------------------------------------------------
  // Child register
  // --------------------------------------------------------------------------

  logic        child_clock;
  logic [47:0] box;

  clock_gate u_child_gate (
    .clk         (core_clk),
    .enable      (child_enable),
    .test_enable (scan_en),
    .gated_clk   (child_clock)
  );

  always_ff @(posedge child_clock) begin
    box <= child_box;
  end

  // --------------------------------------------------------------------------
  // Plane distances
  // --------------------------------------------------------------------------

  logic [2:0][23:0] entries;
  logic [2:0][23:0] exits;
  logic [2:0]       flags;

  for (genvar axis = 0; axis < 3; axis++) begin : plane
    localparam int BASE = 98 * axis;

    logic        sigma;
    logic [7:0]  lower;
    logic [7:0]  upper;

    assign sigma = ray_out_data[BASE + 97];
    assign lower = box[8 * axis +: 8];
    assign upper = box[24 + 8 * axis +: 8];
    assign flags[axis] = ray_out_data[BASE + 96];

    fp24_mac #(
      .ROUND_UP (1'b0)
    ) u_entry (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .stage_enable (stage_enable),
      .count        (sigma ? upper : lower),
      .scale        (ray_out_data[BASE +: 24]),
      .offset       (ray_out_data[BASE + 24 +: 24]),
      .distance     (entries[axis])
    );

    fp24_mac #(
      .ROUND_UP (1'b1)
    ) u_exit (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .stage_enable (stage_enable),
      .count        (sigma ? lower : upper),
      .scale        (ray_out_data[BASE + 48 +: 24]),
      .offset       (ray_out_data[BASE + 72 +: 24]),
      .distance     (exits[axis])
    );
  end

  // --------------------------------------------------------------------------
  // Limit keys and flag delay
  // --------------------------------------------------------------------------

  logic [23:0]      tmin_key;
  logic [23:0]      tmax_key;
  logic             tmin_nan;
  logic             tmax_nan;
  logic [3:0][52:0] limits;

  fp24_order_key u_tmin_key (
    .value (ray_out_data[317:294]),
    .key   (tmin_key),
    .nan   (tmin_nan)
  );

  fp24_order_key u_tmax_key (
    .value (ray_out_data[341:318]),
    .key   (tmax_key),
    .nan   (tmax_nan)
  );

  assign limits[0] = {flags, tmax_nan, tmin_nan, tmax_key, tmin_key};

  for (genvar stage = 1; stage < 4; stage++) begin : limit_delay
    logic        limit_clock;
    logic [52:0] limit_data;

    clock_gate u_limit_gate (
      .clk         (core_clk),
      .enable      (stage_enable[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (limit_clock)
    );

    always_ff @(posedge limit_clock) begin
      limit_data <= limits[stage-1];
    end

    assign limits[stage] = limit_data;
  end

  // --------------------------------------------------------------------------
  // Interval test and hit register
  // --------------------------------------------------------------------------

  logic        test_hit;
  logic [23:0] test_distance;

  interval_test u_interval (
    .entries   (entries),
    .exits     (exits),
    .flags     (limits[3][52:50]),
    .tmin_key  (limits[3][23:0]),
    .tmax_key  (limits[3][47:24]),
    .limit_nan (limits[3][49:48]),
    .active    (stage_active[3]),
    .hit       (test_hit),
    .distance  (test_distance)
  );

  logic hit_clock;

  clock_gate u_hit_gate (
    .clk         (core_clk),
    .enable      ((stage_valid[3] & ~hold_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (hit_clock)
  );

  always_ff @(posedge hit_clock) begin
    if (reset) begin
      hit          <= 1'b0;
      hit_distance <= 24'd0;
    end else begin
      hit          <= test_hit;
      hit_distance <= test_distance;
    end
  end

endmodule
