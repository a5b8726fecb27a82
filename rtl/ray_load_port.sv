// ============================================================================
// ray_load_port.sv : ray load input register
// ============================================================================

module ray_load_port (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         accept,
  input  logic [7:0]   load_slot,
  input  logic [255:0] load_data,

  output logic [7:0]   write_slot,
  output logic [255:0] write_data
);

  logic load_clk;

  always_ff @(posedge load_clk) begin
    write_slot <= load_slot;
    write_data <= load_data;
  end

  clock_gate u_load_gate (
    .clk         (core_clk),
    .enable      (accept & ~hold),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

endmodule
