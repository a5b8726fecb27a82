// ============================================================================
// core_reset_sync.sv : core_clk reset synchronizer and region resets
// ============================================================================

module core_reset_sync (
  input  logic core_clk,
  input  logic core_rst_n,

  output logic core_reset,
  output logic memory_reset,
  output logic transform_reset,
  output logic channel_reset,
  output logic result_reset,
  output logic tile_reset_n
);

  sync_2ff #(
    .WIDTH (1)
  ) u_sync (
    .clk (core_clk),
    .d   (~core_rst_n),
    .q   (core_reset)
  );

  // Region resets
  // One register per region of the top, so the synchronizer drives only the
  // ready registers, the ring and these copies. The regions enter and leave
  // reset one cycle after core_reset, and every ready stays low until its
  // region has left reset. Synthesis must keep the copies apart.
  always_ff @(posedge core_clk) begin
    memory_reset    <= core_reset;
    transform_reset <= core_reset;
    channel_reset   <= core_reset;
    result_reset    <= core_reset;
  end

  // Tile reset
  // Registered beside the tiles from core_reset, so the tiles enter and
  // leave reset at the same edge as the region copies.
  always_ff @(posedge core_clk) begin
    tile_reset_n <= ~core_reset;
  end

endmodule
