// ============================================================================
// child_delay_line.sv : child boxes skewed to each tile's edge
// ============================================================================

module child_delay_line #(
  parameter int SHARED_STAGES = 4
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         hold_shared,
  input  logic [7:0]   hold_tile,
  input  logic [7:0]   tile_enable,

  input  logic         in_valid,
  input  logic [7:0]   in_child_valid,
  input  logic [383:0] in_child_box,

  output logic [7:0]   child_valid,
  output logic [383:0] child_box
);

  // Child k passes SHARED_STAGES + 1 + k registers, the last of which sits
  // at tile k's north edge and drives its child port.
  for (genvar child = 0; child < 8; child++) begin : g_child
    localparam int STAGES = SHARED_STAGES + 1 + child;

    logic [STAGES:0]       stage_valid;
    logic [STAGES:0][47:0] stage_box;

    assign stage_valid[0] = in_valid & in_child_valid[child];
    assign stage_box[0]   = in_child_box[48*child +: 48];

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      logic        stage_hold;
      logic        valid_in;
      logic        valid_q;
      logic [47:0] box_q;
      logic        stage_clk;

      assign stage_hold = (stage < SHARED_STAGES) ? hold_shared : hold_tile[child];
      assign valid_in   = (stage == STAGES - 1) ? (stage_valid[stage] & tile_enable[child])
                                                : stage_valid[stage];

      always_ff @(posedge stage_clk) begin
        if (core_reset) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= valid_in;
        end
        box_q <= stage_box[stage];
      end

      assign stage_valid[stage+1] = valid_q;
      assign stage_box[stage+1]   = box_q;

      clock_gate u_stage_gate (
        .clk         (core_clk),
        .enable      (((stage_valid[stage] | valid_q) & ~stage_hold) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );
    end

    assign child_valid[child]          = stage_valid[STAGES];
    assign child_box[48*child +: 48] = stage_box[STAGES];
  end

endmodule
