// ============================================================================
// sorter_stage.sv : insertion of one tile's hit into the list
// ============================================================================

module sorter_stage #(
  parameter int INDEX = 0
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         in_valid,
  input  logic [7:0]   in_slot,
  input  logic [223:0] in_lanes,
  input  logic         hit,
  input  logic [23:0]  hit_distance,

  output logic         out_valid,
  output logic [7:0]   out_slot,
  output logic [223:0] out_lanes
);

  function automatic logic [23:0] sort_key(input logic [23:0] distance);
    sort_key = distance[23] ? ~distance : (distance | 24'h800000);
  endfunction

  logic [INDEX:0][27:0]    next_lane;
  logic [27:0]             new_lane;
  logic [28*(INDEX+1)-1:0] list_q;
  logic                    valid_clk;
  logic                    data_clk;

  assign new_lane = {hit, 3'(INDEX), hit ? hit_distance : 24'd0};

  if (INDEX == 0) begin : g_first
    assign next_lane[0] = new_lane;
  end else begin : g_insert
    logic [INDEX-1:0][27:0] lane;
    logic [INDEX-1:0]       lane_ahead;
    logic [23:0]            new_key;

    // Insertion point
    // A lane stays ahead of the new one when it is a hit with a key not
    // above the new key, since equal keys keep ascending child order. A miss
    // goes last.
    assign new_key = sort_key(hit_distance);

    for (genvar position = 0; position < INDEX; position++) begin : g_compare
      assign lane[position]       = in_lanes[28*position +: 28];
      assign lane_ahead[position] = ~hit
                                  | (lane[position][27] & (sort_key(lane[position][23:0]) <= new_key));
    end

    // Shifted list
    assign next_lane[0]     = lane_ahead[0] ? lane[0] : new_lane;
    assign next_lane[INDEX] = lane_ahead[INDEX-1] ? new_lane : lane[INDEX-1];

    for (genvar position = 1; position < INDEX; position++) begin : g_select
      assign next_lane[position] = lane_ahead[position]   ? lane[position]
                                 : lane_ahead[position-1] ? new_lane
                                                          : lane[position-1];
    end
  end

  // Stage registers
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
    out_slot <= in_slot;
    list_q   <= next_lane;
  end

  clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (in_valid & ~hold),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  assign out_lanes = 224'(list_q);

endmodule
