// ============================================================================
// compound_adder.sv : prefix adder giving sum and sum plus one
// ============================================================================

module compound_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];

  assign half_sum = left ^ right;

  // Kogge-Stone prefix
  always_comb begin
    group_generate[0]  = left & right;
    group_propagate[0] = half_sum;
    for (int level = 1; level <= LEVELS; level++) begin
      for (int position = 0; position < WIDTH; position++) begin
        if (position >= (1 << (level - 1))) begin
          group_generate[level][position]  = group_generate[level-1][position]
                                           | (group_propagate[level-1][position]
                                              & group_generate[level-1][position - (1 << (level - 1))]);
          group_propagate[level][position] = group_propagate[level-1][position]
                                           & group_propagate[level-1][position - (1 << (level - 1))];
        end else begin
          group_generate[level][position]  = group_generate[level-1][position];
          group_propagate[level][position] = group_propagate[level-1][position];
        end
      end
    end
  end

  // carries with carry-in 0 and 1
  logic [WIDTH-1:0] carry_zero;
  logic [WIDTH-1:0] carry_one;

  assign carry_zero = {group_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_one  = {group_generate[LEVELS][WIDTH-2:0] | group_propagate[LEVELS][WIDTH-2:0], 1'b1};

  assign sum          = half_sum ^ carry_zero;
  assign sum_plus_one = half_sum ^ carry_one;

endmodule
