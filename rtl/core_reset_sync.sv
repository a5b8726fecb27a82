// ============================================================================
// core_reset_sync.sv : core_clk reset synchronizer and tile reset
// ============================================================================

module core_reset_sync (
  input  logic core_clk,
  input  logic core_rst_n,

  output logic core_reset,
  output logic tile_reset_n
);

  sync_2ff #(
    .WIDTH (1)
  ) u_sync (
    .clk (core_clk),
    .d   (~core_rst_n),
    .q   (core_reset)
  );

  // Tile reset
  // Registered once more beside the tiles to shorten the path into each
  // partition. Tiles leave reset one cycle after the top, long before the
  // first request reaches them.
  always_ff @(posedge core_clk) begin
    tile_reset_n <= ~core_reset;
  end

endmodule
