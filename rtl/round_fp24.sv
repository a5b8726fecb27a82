// ============================================================================
// round_fp24.sv : directed rounding and packing to FP24
// ============================================================================

module round_fp24 (
  input  logic              sign,
  input  logic              away,
  input  logic signed [9:0] exponent,
  input  logic [14:0]       fraction,
  input  logic              inexact,
  input  logic              zero,
  input  logic              infinite,
  input  logic              nan,
  output logic [23:0]       value
);

  localparam logic [23:0] CANONICAL_NAN = 24'h7FC000;

  // away: round the magnitude up, otherwise truncate it
  logic        increment;
  logic        carry;
  logic [14:0] fraction_plus_one;
  logic [14:0] rounded;
  logic [7:0]  exponent_next;
  logic        tiny;
  logic        overflow;

  // each bit flips when every bit below it is set; Kogge-Stone AND prefix
  logic [14:0] ones_below [5];

  always_comb begin
    ones_below[0] = fraction;
    for (int level = 1; level < 5; level++) begin
      for (int position = 0; position < 15; position++) begin
        if (position >= (1 << (level - 1))) begin
          ones_below[level][position] = ones_below[level-1][position]
                                      & ones_below[level-1][position - (1 << (level - 1))];
        end else begin
          ones_below[level][position] = ones_below[level-1][position];
        end
      end
    end
  end

  assign fraction_plus_one = fraction ^ {ones_below[4][13:0], 1'b1};

  assign increment = inexact & away;
  assign carry     = increment & (&fraction);
  assign rounded   = increment ? fraction_plus_one : fraction;

  assign exponent_next = exponent[7:0] + 8'd1;

  // Below 2^-126 the only grid points are zero and the smallest normal.
  assign tiny     = exponent <= 10'sd0;
  assign overflow = (exponent >= 10'sd255) | ((exponent == 10'sd254) & carry);

  always_comb begin
    if (nan) begin
      value = CANONICAL_NAN;
    end else if (infinite) begin
      value = {sign, 8'hFF, 15'd0};
    end else if (zero) begin
      value = 24'd0;
    end else if (tiny) begin
      value = away ? {sign, 8'd1, 15'd0} : 24'd0;
    end else if (overflow) begin
      value = away ? {sign, 8'hFF, 15'd0} : {sign, 8'hFE, 15'h7FFF};
    end else if (carry) begin
      value = {sign, exponent_next, 15'd0};
    end else begin
      value = {sign, exponent[7:0], rounded};
    end
  end

endmodule
