// ============================================================================
// slot_delay_line.sv : request valid and ray slot to the sorter
// ============================================================================

module slot_delay_line #(
  parameter int STAGES = 10
) (
  input  logic              core_clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic [STAGES-1:0] hold,

  input  logic              in_valid,
  input  logic [7:0]        in_slot,

  output logic              out_valid,
  output logic [7:0]        out_slot
);

  logic [STAGES:0]      stage_valid;
  logic [STAGES:0][7:0] stage_slot;

  assign stage_valid[0] = in_valid;
  assign stage_slot[0]  = in_slot;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic       valid_q;
    logic [7:0] slot_q;
    logic       stage_clk;

    always_ff @(posedge stage_clk) begin
      if (core_reset) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= stage_valid[stage];
      end
      slot_q <= stage_slot[stage];
    end

    assign stage_valid[stage+1] = valid_q;
    assign stage_slot[stage+1]  = slot_q;

    clock_gate u_stage_gate (
      .clk         (core_clk),
      .enable      (((stage_valid[stage] | valid_q) & ~hold[stage]) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );
  end

  assign out_valid = stage_valid[STAGES];
  assign out_slot  = stage_slot[STAGES];

endmodule
