// ============================================================================
// fakeram7_256x256.v : simulation model of the kit macro, write replaces the word
// ============================================================================

// The kit's own model ORs a write into the stored word. This model writes the
// word as given and holds rd_out while ce_in is low, as the macro's Liberty
// view assumes for a read register.
module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [255:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [255:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
