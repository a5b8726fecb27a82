// ============================================================================
// leading_zero_count.sv : tree leading-zero counter
// ============================================================================

module leading_zero_count #(
  parameter int WIDTH = 47,
  parameter int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count
);

  localparam int SPAN = 1 << COUNT_BITS;

  // A one below the value ends the count at WIDTH for a zero input.
  logic [SPAN-1:0] padded;

  assign padded = {value, 1'b1, {(SPAN-WIDTH-1){1'b0}}};

  logic                  found [COUNT_BITS+1][SPAN];
  logic [COUNT_BITS-1:0] zeros [COUNT_BITS+1][SPAN];

  // pairwise merge, most significant half first
  always_comb begin
    for (int level = 0; level <= COUNT_BITS; level++) begin
      for (int node = 0; node < SPAN; node++) begin
        found[level][node] = 1'b0;
        zeros[level][node] = '0;
      end
    end
    for (int node = 0; node < SPAN; node++) begin
      found[0][node] = padded[SPAN-1-node];
    end
    for (int level = 1; level <= COUNT_BITS; level++) begin
      for (int node = 0; node < (SPAN >> level); node++) begin
        found[level][node] = found[level-1][2*node] | found[level-1][2*node+1];
        if (found[level-1][2*node]) begin
          zeros[level][node] = zeros[level-1][2*node];
        end else begin
          zeros[level][node] = zeros[level-1][2*node+1] | COUNT_BITS'(1 << (level - 1));
        end
      end
    end
  end

  assign count = zeros[COUNT_BITS][0];

endmodule
