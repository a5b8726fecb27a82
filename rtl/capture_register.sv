// ============================================================================
// capture_register.sv : input port capture register
// ============================================================================

module capture_register #(
  parameter int WIDTH = 1
) (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             hold,

  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] data,

  output logic             captured_valid,
  output logic             captured_ready,
  output logic [WIDTH-1:0] captured_data
);

  logic capture_clk;

  // The pins go straight into the flops, and the ready is copied beside them
  // as the accepted mark. The gate also opens in reset, so that a capture
  // kept through a hold is overwritten by a mark copied from the low ready
  // and is never taken after a short reset.
  clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (~hold | core_reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_valid <= valid;
    captured_ready <= ready;
    captured_data  <= data;
  end

endmodule
