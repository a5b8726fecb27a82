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
  input  logic         readback_enable,
  input  logic [7:0]   readback_slot,

  output logic [255:0] read_data
);

  logic       macro_clk;
  logic [7:0] address;

  always_comb begin
    if (write_enable) begin
      address = write_slot;
    end else if (readback_enable) begin
      address = readback_slot;
    end else begin
      address = read_slot;
    end
  end

  clock_gate u_macro_gate (
    .clk         (core_clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  sram_256x256 u_macro (
    .clk   (macro_clk),
    .ce    (read_enable | write_enable | readback_enable),
    .we    (write_enable),
    .addr  (address),
    .wdata (write_data),
    .rdata (read_data)
  );

endmodule
