// ============================================================================
// fp24_mac.sv : three-stage FP24 multiply-add, directed rounding
// ============================================================================

module fp24_mac #(
  parameter bit ROUND_UP = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  stage_enable,
  input  logic [7:0]  count,
  input  logic [23:0] scale,
  input  logic [23:0] offset,
  output logic [23:0] distance
);

  // --------------------------------------------------------------------------
  // Operand classes
  // --------------------------------------------------------------------------

  logic        scale_sign;
  logic [7:0]  scale_exponent;
  logic        scale_zero;
  logic        scale_infinite;
  logic        scale_nan;
  logic        offset_sign;
  logic [7:0]  offset_exponent;
  logic        offset_zero;
  logic        offset_infinite;
  logic        offset_nan;

  assign scale_sign      = scale[23];
  assign scale_exponent  = scale[22:15];
  assign scale_zero      = scale_exponent == 8'd0;
  assign scale_infinite  = (scale_exponent == 8'hFF) & (scale[14:0] == 15'd0);
  assign scale_nan       = (scale_exponent == 8'hFF) & (scale[14:0] != 15'd0);

  assign offset_sign     = offset[23];
  assign offset_exponent = offset[22:15];
  assign offset_zero     = offset_exponent == 8'd0;
  assign offset_infinite = (offset_exponent == 8'hFF) & (offset[14:0] == 15'd0);
  assign offset_nan      = (offset_exponent == 8'hFF) & (offset[14:0] != 15'd0);

  // special results
  logic count_zero;
  logic product_infinite;
  logic special_nan;
  logic special_infinite;
  logic special_sign;

  assign count_zero       = count == 8'd0;
  assign product_infinite = scale_infinite & ~count_zero;
  assign special_nan      = scale_nan | offset_nan
                          | (product_infinite & offset_infinite & (scale_sign ^ offset_sign));
  assign special_infinite = product_infinite | offset_infinite;
  assign special_sign     = product_infinite ? scale_sign : offset_sign;

  // --------------------------------------------------------------------------
  // Stage 1: product rows and addend alignment in carry-save form
  // --------------------------------------------------------------------------

  // The hidden bit is always set here, because a zero scale takes the clamp
  // below and drops the product anyway.
  logic [15:0]      scale_significand;
  logic [15:0]      offset_significand;
  logic [7:0][23:0] partial;
  logic [23:0]      product_sum;
  logic [23:0]      product_carry;

  assign scale_significand  = {1'b1, scale[14:0]};
  assign offset_significand = {1'b1, offset[14:0]};

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      partial[bit_index] = count[bit_index] ? (24'(scale_significand) << bit_index) : 24'd0;
    end
  end

  carry_save_tree #(
    .ROWS  (8),
    .WIDTH (24)
  ) u_product_tree (
    .rows  (partial),
    .sum   (product_sum),
    .carry (product_carry)
  );

  // The frame holds the product at bits 26:3 and the addend at bits 45:30
  // shifted right by 27 + scale exponent - offset exponent. An addend more
  // than 27 binades above the product stays at the top and the product
  // shrinks to a sticky bit, as does a zero product.
  logic              product_zero;
  logic signed [9:0] shift_signed;
  logic              clamp;
  logic              beyond;
  logic [61:0]       shifted;
  logic [45:0]       aligned;
  logic              aligned_sticky;
  logic [8:0]        exponent_base;
  logic              subtract;

  assign product_zero = count_zero | scale_zero;
  assign shift_signed = 10'sd27 + $signed({2'b00, scale_exponent}) - $signed({2'b00, offset_exponent});
  assign clamp        = product_zero | (shift_signed < 10'sd0);
  assign beyond       = shift_signed > 10'sd45;

  // The shifter takes the raw low bits and the range cases are applied after
  // it, so that it does not wait for the range compares.
  assign shifted = {offset_significand, 46'd0} >> shift_signed[5:0];

  always_comb begin
    if (offset_zero) begin
      aligned        = 46'd0;
      aligned_sticky = 1'b0;
    end else if (clamp) begin
      aligned        = {offset_significand, 30'd0};
      aligned_sticky = 1'b0;
    end else if (beyond) begin
      aligned        = 46'd0;
      aligned_sticky = 1'b1;
    end else begin
      aligned        = {shifted[61:17], shifted[16]};
      aligned_sticky = |shifted[15:0];
    end
  end

  assign exponent_base = clamp ? ({1'b0, offset_exponent} + 9'd1) : ({1'b0, scale_exponent} + 9'd28);
  assign subtract      = scale_sign ^ offset_sign;

  // one 3:2 layer joins product and addend; a subtraction adds the inverted
  // addend and takes the missing one from the compound adder in stage 2
  logic [47:0] product_row;
  logic [47:0] carry_row;
  logic [47:0] addend_row;
  logic [47:0] frame_sum;
  logic [47:0] frame_carry;

  assign product_row = {21'd0, clamp ? 24'd0 : product_sum, 2'd0, clamp & ~product_zero};
  assign carry_row   = {21'd0, clamp ? 24'd0 : product_carry, 3'd0};
  assign addend_row  = {2'b00, aligned[45:1], aligned[0] | aligned_sticky} ^ {48{subtract}};

  assign frame_sum   = product_row ^ carry_row ^ addend_row;
  assign frame_carry = {(product_row[46:0] & carry_row[46:0])
                      | (product_row[46:0] & addend_row[46:0])
                      | (carry_row[46:0] & addend_row[46:0]), 1'b0};

  // stage 1 register
  logic        stage1_clock;
  logic [47:0] stage1_sum;
  logic [47:0] stage1_carry;
  logic [8:0]  stage1_exponent;
  logic        stage1_subtract;
  logic        stage1_positive_sign;
  logic        stage1_negative_sign;
  logic        stage1_nan;
  logic        stage1_infinite;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_sum           <= frame_sum;
    stage1_carry         <= frame_carry;
    stage1_exponent      <= exponent_base;
    stage1_subtract      <= subtract;
    stage1_positive_sign <= special_infinite ? special_sign : scale_sign;
    stage1_negative_sign <= special_infinite ? special_sign : offset_sign;
    stage1_nan           <= special_nan;
    stage1_infinite      <= special_infinite;
  end

  // --------------------------------------------------------------------------
  // Stage 2: compound add, leading and trailing zeros
  // --------------------------------------------------------------------------

  // A subtraction gives sum = A - B - 1 and sum + 1 = A - B, so the
  // magnitude is sum + 1 when A >= B and the inverted sum otherwise.
  logic [47:0] frame_total;
  logic [47:0] frame_total_plus_one;
  logic        use_plus_one;
  logic        negative;
  logic [46:0] complemented;
  logic [46:0] magnitude;
  logic [5:0]  leading_plus_one;
  logic [5:0]  leading_complemented;
  logic [5:0]  leading;
  logic [46:0] trailing_source;
  logic [46:0] trailing_reversed;
  logic [5:0]  trailing;

  compound_adder #(
    .WIDTH (48)
  ) u_adder (
    .left         (stage1_sum),
    .right        (stage1_carry),
    .sum          (frame_total),
    .sum_plus_one (frame_total_plus_one)
  );

  assign use_plus_one = stage1_subtract & ~frame_total_plus_one[47];
  assign negative     = stage1_subtract & frame_total_plus_one[47];
  assign complemented = frame_total[46:0] ^ {47{stage1_subtract}};
  assign magnitude    = use_plus_one ? frame_total_plus_one[46:0] : complemented;

  leading_zero_count #(
    .WIDTH (47)
  ) u_leading_plus_one (
    .value (frame_total_plus_one[46:0]),
    .count (leading_plus_one)
  );

  leading_zero_count #(
    .WIDTH (47)
  ) u_leading_complemented (
    .value (complemented),
    .count (leading_complemented)
  );

  assign leading = use_plus_one ? leading_plus_one : leading_complemented;

  // A - B and B - A have the same trailing zeros.
  assign trailing_source = stage1_subtract ? frame_total_plus_one[46:0] : frame_total[46:0];

  always_comb begin
    for (int position = 0; position < 47; position++) begin
      trailing_reversed[position] = trailing_source[46 - position];
    end
  end

  leading_zero_count #(
    .WIDTH (47)
  ) u_trailing (
    .value (trailing_reversed),
    .count (trailing)
  );

  // stage 2 register
  logic        stage2_clock;
  logic [46:0] stage2_magnitude;
  logic [5:0]  stage2_leading;
  logic [5:0]  stage2_trailing;
  logic        stage2_sign;
  logic [8:0]  stage2_exponent;
  logic        stage2_nan;
  logic        stage2_infinite;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_magnitude <= magnitude;
    stage2_leading   <= leading;
    stage2_trailing  <= trailing;
    stage2_sign      <= negative ? stage1_negative_sign : stage1_positive_sign;
    stage2_exponent  <= stage1_exponent;
    stage2_nan       <= stage1_nan;
    stage2_infinite  <= stage1_infinite;
  end

  // --------------------------------------------------------------------------
  // Stage 3: normalize and round
  // --------------------------------------------------------------------------

  // Bits shifted below the 16-bit window exist exactly when the lowest set
  // bit lands under bit 31, which the counts tell without the shifted value.
  logic [45:0]       normalized;
  logic signed [9:0] exponent;
  logic              zero;
  logic              inexact;
  logic [23:0]       rounded;

  assign normalized = 46'(stage2_magnitude << stage2_leading);
  assign exponent   = $signed({1'b0, stage2_exponent}) - $signed({4'd0, stage2_leading});
  assign zero       = stage2_leading == 6'd47;
  assign inexact    = ({1'b0, stage2_trailing} + {1'b0, stage2_leading}) < 7'd31;

  round_fp24 u_round (
    .sign     (stage2_sign),
    .away     (ROUND_UP ? ~stage2_sign : stage2_sign),
    .exponent (exponent),
    .fraction (normalized[45:31]),
    .inexact  (inexact),
    .zero     (zero),
    .infinite (stage2_infinite),
    .nan      (stage2_nan),
    .value    (rounded)
  );

  // stage 3 register
  logic stage3_clock;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    distance <= rounded;
  end

endmodule
