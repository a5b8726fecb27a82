// ============================================================================
// fp32_sub_directed.sv : two-stage exact FP32 difference, near and far paths
// ============================================================================

module fp32_sub_directed (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [1:0]        stage_enable,
  input  logic [31:0]       minuend,
  input  logic [31:0]       subtrahend,
  output logic              sign,
  output logic signed [9:0] exponent,
  output logic [23:0]       significand,
  output logic              inexact,
  output logic              zero,
  output logic              infinite,
  output logic              nan,
  output logic              round_up_overflow
);

  // --------------------------------------------------------------------------
  // Operand classes
  // --------------------------------------------------------------------------

  logic [7:0]  minuend_exponent;
  logic [7:0]  subtrahend_exponent;
  logic        minuend_infinite;
  logic        minuend_nan;
  logic        subtrahend_infinite;
  logic        subtrahend_nan;
  logic        special_nan;
  logic        special_infinite;
  logic        special_sign;

  assign minuend_exponent    = minuend[30:23];
  assign subtrahend_exponent = subtrahend[30:23];

  assign minuend_infinite    = (minuend_exponent == 8'hFF) & (minuend[22:0] == 23'd0);
  assign minuend_nan         = (minuend_exponent == 8'hFF) & (minuend[22:0] != 23'd0);
  assign subtrahend_infinite = (subtrahend_exponent == 8'hFF) & (subtrahend[22:0] == 23'd0);
  assign subtrahend_nan      = (subtrahend_exponent == 8'hFF) & (subtrahend[22:0] != 23'd0);

  // inf - inf of one sign is NaN
  assign special_nan      = minuend_nan | subtrahend_nan
                          | (minuend_infinite & subtrahend_infinite & (minuend[31] == subtrahend[31]));
  assign special_infinite = minuend_infinite | subtrahend_infinite;
  assign special_sign     = minuend_infinite ? minuend[31] : ~subtrahend[31];

  // A subnormal keeps its raw exponent 0 with the fraction moved up one
  // place, which is the same value, so that no exponent waits for a zero test.
  logic [23:0] minuend_significand;
  logic [23:0] subtrahend_significand;
  logic        subtract;

  assign minuend_significand    = (minuend_exponent == 8'd0) ? {minuend[22:0], 1'b0}
                                                             : {1'b1, minuend[22:0]};
  assign subtrahend_significand = (subtrahend_exponent == 8'd0) ? {subtrahend[22:0], 1'b0}
                                                                : {1'b1, subtrahend[22:0]};
  assign subtract               = minuend[31] == subtrahend[31];

  // exponent distance both ways
  logic [8:0] minuend_lead;
  logic [8:0] subtrahend_lead;
  logic       minuend_larger;
  logic       near;

  assign minuend_lead    = {1'b0, minuend_exponent} - {1'b0, subtrahend_exponent};
  assign subtrahend_lead = {1'b0, subtrahend_exponent} - {1'b0, minuend_exponent};
  assign minuend_larger  = ~minuend_lead[8];
  assign near            = (minuend_lead == 9'd0) | (minuend_lead == 9'd1) | (subtrahend_lead == 9'd1);

  logic [7:0] large_exponent;

  assign large_exponent = minuend_larger ? minuend_exponent : subtrahend_exponent;

  // --------------------------------------------------------------------------
  // Stage 1, far path: exponents at least two apart
  // --------------------------------------------------------------------------

  // The far result never loses more than one leading bit, so it needs no
  // count. Bits shifted past the three guard places only set the sticky bit,
  // found from the trailing zeros of the smaller operand.
  logic [23:0] large_significand;
  logic [23:0] small_significand;
  logic [7:0]  distance;
  logic        small_nonzero;
  logic [4:0]  minuend_trailing;
  logic [4:0]  subtrahend_trailing;
  logic [4:0]  small_trailing;
  logic [26:0] shifted;
  logic [26:0] far_aligned;
  logic        far_sticky;
  logic        far_sign;

  assign large_significand = minuend_larger ? minuend_significand : subtrahend_significand;
  assign small_significand = minuend_larger ? subtrahend_significand : minuend_significand;
  assign distance          = minuend_larger ? minuend_lead[7:0] : subtrahend_lead[7:0];
  assign small_nonzero     = minuend_larger ? (subtrahend[30:0] != 31'd0) : (minuend[30:0] != 31'd0);
  assign far_sign          = minuend_larger ? minuend[31] : ~subtrahend[31];

  logic [23:0] minuend_reversed;
  logic [23:0] subtrahend_reversed;

  always_comb begin
    for (int position = 0; position < 24; position++) begin
      minuend_reversed[position]    = minuend_significand[23 - position];
      subtrahend_reversed[position] = subtrahend_significand[23 - position];
    end
  end

  leading_zero_count #(
    .WIDTH (24)
  ) u_minuend_trailing (
    .value (minuend_reversed),
    .count (minuend_trailing)
  );

  leading_zero_count #(
    .WIDTH (24)
  ) u_subtrahend_trailing (
    .value (subtrahend_reversed),
    .count (subtrahend_trailing)
  );

  assign small_trailing = minuend_larger ? subtrahend_trailing : minuend_trailing;
  assign shifted        = {small_significand, 3'd0} >> distance[4:0];
  assign far_aligned    = (distance > 8'd26) ? 27'd0 : shifted;
  assign far_sticky     = small_nonzero & ({3'd0, small_trailing} + 8'd3 < distance);

  // --------------------------------------------------------------------------
  // Stage 1, near path: exponents at most one apart
  // --------------------------------------------------------------------------

  // The two low exponent bits tell the alignment whenever the path is used.
  // The frame holds a carry at bit 25, the operand with the larger exponent
  // at 24:1 and a guard bit, so the result is exact in 26 bits.
  logic [1:0]  low_lead;
  logic        minuend_ahead;
  logic        subtrahend_ahead;
  logic [26:0] near_left;
  logic [26:0] near_right;
  logic [26:0] near_total;
  logic [26:0] near_total_plus_one;

  assign low_lead         = minuend_exponent[1:0] - subtrahend_exponent[1:0];
  assign minuend_ahead    = low_lead == 2'd1;
  assign subtrahend_ahead = low_lead == 2'd3;

  assign near_left  = subtrahend_ahead ? {3'd0, minuend_significand}
                                       : {2'd0, minuend_significand, 1'b0};
  assign near_right = (minuend_ahead ? {3'd0, subtrahend_significand}
                                     : {2'd0, subtrahend_significand, 1'b0}) ^ {27{subtract}};

  compound_adder #(
    .WIDTH (27)
  ) u_near_adder (
    .left         (near_left),
    .right        (near_right),
    .sum          (near_total),
    .sum_plus_one (near_total_plus_one)
  );

  // both candidates are kept and chosen after the register
  logic near_use_plus_one;
  logic near_sign;

  assign near_use_plus_one = subtract & ~near_total_plus_one[26];
  assign near_sign         = (subtract & near_total_plus_one[26]) ? ~subtrahend[31] : minuend[31];

  // stage 1 register
  logic        stage1_clock;
  logic [23:0] stage1_large;
  logic [26:0] stage1_aligned;
  logic        stage1_subtract;
  logic        stage1_far_sign;
  logic [25:0] stage1_near_total;
  logic [25:0] stage1_near_plus_one;
  logic        stage1_near_use_plus_one;
  logic        stage1_near_sign;
  logic        stage1_use_near;
  logic [7:0]  stage1_exponent;
  logic        stage1_nan;
  logic        stage1_infinite;
  logic        stage1_special_sign;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_large             <= large_significand;
    stage1_aligned           <= {far_aligned[26:1], far_aligned[0] | far_sticky};
    stage1_subtract          <= subtract;
    stage1_far_sign          <= far_sign;
    stage1_near_total        <= near_total[25:0] ^ {26{subtract}};
    stage1_near_plus_one     <= near_total_plus_one[25:0];
    stage1_near_use_plus_one <= near_use_plus_one;
    stage1_near_sign         <= near_sign;
    stage1_use_near          <= near;
    stage1_exponent          <= large_exponent;
    stage1_nan               <= special_nan;
    stage1_infinite          <= special_infinite;
    stage1_special_sign      <= special_sign;
  end

  // --------------------------------------------------------------------------
  // Stage 2: far add, near normalize, select
  // --------------------------------------------------------------------------

  // far: carry at bit 27, hidden bit of the larger operand at 26, then guard,
  // round and sticky; the result leads at bit 27, 26 or 25
  logic [27:0]       far_frame;
  logic [27:0]       far_sum;
  logic [23:0]       far_significand;
  logic              far_inexact;
  logic signed [9:0] far_exponent;
  logic              far_overflow;
  logic              far_round_overflow;

  assign far_frame = {1'b0, stage1_large, 3'd0};
  assign far_sum   = stage1_subtract ? (far_frame - {1'b0, stage1_aligned})
                                     : (far_frame + {1'b0, stage1_aligned});

  // The round-up overflow test looks at each lead position on the sum itself
  // rather than after the select, to keep it off the end of the stage.
  always_comb begin
    if (far_sum[27]) begin
      far_significand    = far_sum[27:4];
      far_inexact        = |far_sum[3:0];
      far_exponent       = $signed({2'b00, stage1_exponent}) + 10'sd1;
      far_round_overflow = (stage1_exponent == 8'd253) & (&far_sum[27:4]) & (|far_sum[3:0]);
    end else if (far_sum[26]) begin
      far_significand    = far_sum[26:3];
      far_inexact        = |far_sum[2:0];
      far_exponent       = $signed({2'b00, stage1_exponent});
      far_round_overflow = (stage1_exponent == 8'd254) & (&far_sum[26:3]) & (|far_sum[2:0]);
    end else begin
      far_significand    = far_sum[25:2];
      far_inexact        = |far_sum[1:0];
      far_exponent       = $signed({2'b00, stage1_exponent}) - 10'sd1;
      far_round_overflow = (stage1_exponent == 8'd255) & (&far_sum[25:2]) & (|far_sum[1:0]);
    end
  end

  assign far_overflow = far_sum[27] & (stage1_exponent == 8'd254);

  // near: exact, bit 25 stands for the larger exponent plus one
  logic [25:0]       near_magnitude;
  logic              near_zero;
  logic [4:0]        near_leading_total;
  logic [4:0]        near_leading_plus_one;
  logic [4:0]        near_leading;
  logic signed [9:0] near_exponent;
  logic              near_overflow;
  logic              near_round_overflow;

  assign near_magnitude = stage1_near_use_plus_one ? stage1_near_plus_one : stage1_near_total;
  assign near_zero      = stage1_near_use_plus_one ? (stage1_near_plus_one == 26'd0)
                                                   : (stage1_near_total == 26'd0);

  leading_zero_count #(
    .WIDTH (26)
  ) u_near_leading_total (
    .value (stage1_near_total),
    .count (near_leading_total)
  );

  leading_zero_count #(
    .WIDTH (26)
  ) u_near_leading_plus_one (
    .value (stage1_near_plus_one),
    .count (near_leading_plus_one)
  );

  assign near_leading = stage1_near_use_plus_one ? near_leading_plus_one : near_leading_total;

  // The exponent is the larger one plus one less the count, taken as a base
  // 30 below it plus the inverted count, so the late count meets a five-bit
  // add and the upper bits are selected by its carry.
  logic [9:0] near_exponent_base;
  logic [4:0] near_exponent_upper;
  logic [5:0] near_exponent_lower;

  assign near_exponent_base  = {2'b00, stage1_exponent} - 10'd30;
  assign near_exponent_upper = near_exponent_base[9:5] + 5'd1;
  assign near_exponent_lower = {1'b0, near_exponent_base[4:0]} + {1'b0, ~near_leading};
  assign near_exponent       = near_exponent_lower[5] ? {near_exponent_upper, near_exponent_lower[4:0]}
                                                      : {near_exponent_base[9:5], near_exponent_lower[4:0]};

  assign near_overflow = near_magnitude[25] & (stage1_exponent == 8'd254);

  // Only a lead at bit 25 or 24 leaves bits below the result, so the near
  // round-up overflow needs no count.
  assign near_round_overflow = ((stage1_exponent == 8'd253) & (&near_magnitude[25:2])
                                & (|near_magnitude[1:0]))
                             | ((stage1_exponent == 8'd254) & ~near_magnitude[25]
                                & (&near_magnitude[24:0]));

  // Shift by the high count bits first because the counter settles them first.
  logic [25:0] near_shift16;
  logic [25:0] near_shift8;
  logic [25:0] near_shift4;
  logic [25:0] near_shift2;
  logic [25:0] near_normalized;

  assign near_shift16    = near_leading[4] ? {near_magnitude[9:0], 16'd0} : near_magnitude;
  assign near_shift8     = near_leading[3] ? {near_shift16[17:0], 8'd0} : near_shift16;
  assign near_shift4     = near_leading[2] ? {near_shift8[21:0], 4'd0} : near_shift8;
  assign near_shift2     = near_leading[1] ? {near_shift4[23:0], 2'd0} : near_shift4;
  assign near_normalized = near_leading[0] ? {near_shift2[24:0], 1'b0} : near_shift2;

  // Beyond the format the truncated bound is the largest finite value and the
  // bound rounded away from zero is infinite.
  logic [23:0]       chosen_significand;
  logic              chosen_inexact;
  logic signed [9:0] chosen_exponent;
  logic              overflow;
  logic              round_overflow;

  assign chosen_significand = stage1_use_near ? near_normalized[25:2] : far_significand;
  assign chosen_inexact     = stage1_use_near ? (|near_normalized[1:0]) : far_inexact;
  assign chosen_exponent    = stage1_use_near ? near_exponent : far_exponent;
  assign overflow           = stage1_use_near ? near_overflow : far_overflow;
  assign round_overflow     = stage1_use_near ? near_round_overflow : far_round_overflow;

  // stage 2 register
  logic stage2_clock;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    sign              <= stage1_infinite ? stage1_special_sign
                                         : (stage1_use_near ? stage1_near_sign : stage1_far_sign);
    exponent          <= overflow ? 10'sd254 : chosen_exponent;
    significand       <= chosen_significand | {24{overflow}};
    inexact           <= chosen_inexact | overflow;
    zero              <= stage1_use_near & near_zero;
    infinite          <= stage1_infinite;
    nan               <= stage1_nan;
    round_up_overflow <= overflow | round_overflow;
  end

endmodule
