// ============================================================================
// ray_store.sv : 256-ray store in one macro
// ============================================================================

module ray_store (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         read_enable,
  input  logic [7:0]   read_slot,
  input  logic         write_enable,
  input  logic [7:0]   write_slot,
  input  logic [255:0] write_data,

  output logic [255:0] read_data
);

  logic macro_clk;

  clock_gate u_macro_gate (
    .clk         (core_clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  sram_256x256 u_macro (
    .clk   (macro_clk),
    .ce    (read_enable | write_enable),
    .we    (write_enable),
    .addr  (write_enable ? write_slot : read_slot),
    .wdata (write_data),
    .rdata (read_data)
  );

endmodule
