// ============================================================================
// carry_save_tree.sv : Wallace reduction of rows to sum and carry
// ============================================================================

module carry_save_tree #(
  parameter int ROWS  = 8,
  parameter int WIDTH = 24
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_at(int layer);
    int remaining;
    remaining = ROWS;
    for (int step = 0; step < layer; step++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int layer_total();
    int layers;
    layers = 0;
    while (rows_at(layers) > 2) begin
      layers++;
    end
    return layers;
  endfunction

  localparam int LAYERS = layer_total();

  logic [ROWS-1:0][WIDTH-1:0] level [LAYERS+1];

  // 3:2 compressor layers
  always_comb begin
    level[0] = rows;
    for (int layer = 0; layer < LAYERS; layer++) begin
      level[layer+1] = '0;
      for (int triple = 0; triple < rows_at(layer) / 3; triple++) begin
        level[layer+1][2*triple] = level[layer][3*triple]
                                 ^ level[layer][3*triple+1]
                                 ^ level[layer][3*triple+2];
        level[layer+1][2*triple+1] = ((level[layer][3*triple] & level[layer][3*triple+1])
                                    | (level[layer][3*triple] & level[layer][3*triple+2])
                                    | (level[layer][3*triple+1] & level[layer][3*triple+2])) << 1;
      end
      for (int rest = 0; rest < rows_at(layer) % 3; rest++) begin
        level[layer+1][2*(rows_at(layer)/3)+rest] = level[layer][3*(rows_at(layer)/3)+rest];
      end
    end
  end

  assign sum   = level[LAYERS][0];
  assign carry = level[LAYERS][1];

endmodule
