// ============================================================================
// transform_axis.sv : scale and offsets of one axis
// ============================================================================

module transform_axis (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:0]  stage_enable,
  input  logic [31:0] node_origin,
  input  logic [7:0]  node_exponent,
  input  logic [31:0] ray_origin,
  input  logic [31:0] reciprocal,
  output logic [97:0] axis_bus
);

  // --------------------------------------------------------------------------
  // Difference, edges 4 and 5
  // --------------------------------------------------------------------------

  logic              difference_sign;
  logic signed [9:0] difference_exponent;
  logic [23:0]       difference_significand;
  logic              difference_inexact;
  logic              difference_zero;
  logic              difference_infinite;
  logic              difference_nan;
  logic              difference_up_overflow;

  fp32_sub_directed u_difference (
    .clk               (clk),
    .scan_en           (scan_en),
    .stage_enable      (stage_enable[1:0]),
    .minuend           (node_origin),
    .subtrahend        (ray_origin),
    .sign              (difference_sign),
    .exponent          (difference_exponent),
    .significand       (difference_significand),
    .inexact           (difference_inexact),
    .zero              (difference_zero),
    .infinite          (difference_infinite),
    .nan               (difference_nan),
    .round_up_overflow (difference_up_overflow)
  );

  // --------------------------------------------------------------------------
  // Reciprocal direction, edges 4 to 6
  // --------------------------------------------------------------------------

  logic [7:0]        reciprocal_field;
  logic              flag;
  logic              reciprocal_nan;
  logic              reciprocal_zero;
  logic [4:0]        subnormal_shift;
  logic [23:0]       reciprocal_significand;
  logic signed [9:0] reciprocal_exponent;

  assign reciprocal_field = reciprocal[30:23];
  assign flag             = (reciprocal_field == 8'hFF) & (reciprocal[22:0] == 23'd0);
  assign reciprocal_nan   = (reciprocal_field == 8'hFF) & (reciprocal[22:0] != 23'd0);
  assign reciprocal_zero  = (reciprocal_field == 8'd0) & (reciprocal[22:0] == 23'd0);

  leading_zero_count #(
    .WIDTH (24)
  ) u_subnormal (
    .value ({1'b0, reciprocal[22:0]}),
    .count (subnormal_shift)
  );

  // an infinite reciprocal stands for +1 or -1
  always_comb begin
    if (flag) begin
      reciprocal_significand = 24'h800000;
      reciprocal_exponent    = 10'sd127;
    end else if (reciprocal_field == 8'd0) begin
      reciprocal_significand = {1'b0, reciprocal[22:0]} << subnormal_shift;
      reciprocal_exponent    = 10'sd1 - $signed({5'd0, subnormal_shift});
    end else begin
      reciprocal_significand = {1'b1, reciprocal[22:0]};
      reciprocal_exponent    = $signed({2'b00, reciprocal_field});
    end
  end

  // edge 4
  logic              reciprocal4_clock;
  logic [23:0]       reciprocal4_significand;
  logic signed [9:0] reciprocal4_exponent;
  logic [7:0]        reciprocal4_node_exponent;
  logic [3:0]        reciprocal4_class;

  clock_gate u_reciprocal4_gate (
    .clk         (clk),
    .enable      (stage_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (reciprocal4_clock)
  );

  always_ff @(posedge reciprocal4_clock) begin
    reciprocal4_significand   <= reciprocal_significand;
    reciprocal4_exponent      <= reciprocal_exponent;
    reciprocal4_node_exponent <= node_exponent;
    reciprocal4_class         <= {flag, reciprocal[31], reciprocal_nan, reciprocal_zero};
  end

  // edge 5
  logic              reciprocal5_clock;
  logic signed [9:0] node_scale;
  logic [23:0]       reciprocal5_significand;
  logic [25:0]       reciprocal5_triple;
  logic signed [9:0] reciprocal5_exponent;
  logic signed [9:0] reciprocal5_scale_exponent;
  logic [3:0]        reciprocal5_class;

  assign node_scale = $signed({{2{reciprocal4_node_exponent[7]}}, reciprocal4_node_exponent});

  clock_gate u_reciprocal5_gate (
    .clk         (clk),
    .enable      (stage_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (reciprocal5_clock)
  );

  always_ff @(posedge reciprocal5_clock) begin
    reciprocal5_significand    <= reciprocal4_significand;
    reciprocal5_triple         <= {2'b00, reciprocal4_significand}
                                + {1'b0, reciprocal4_significand, 1'b0};
    reciprocal5_exponent       <= reciprocal4_exponent;
    reciprocal5_scale_exponent <= reciprocal4_exponent + node_scale;
    reciprocal5_class          <= reciprocal4_class;
  end

  // edge 6
  logic              reciprocal6_clock;
  logic [23:0]       reciprocal6_significand;
  logic signed [9:0] reciprocal6_scale_exponent;
  logic [3:0]        reciprocal6_class;

  clock_gate u_reciprocal6_gate (
    .clk         (clk),
    .enable      (stage_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (reciprocal6_clock)
  );

  always_ff @(posedge reciprocal6_clock) begin
    reciprocal6_significand    <= reciprocal5_significand;
    reciprocal6_scale_exponent <= reciprocal5_scale_exponent;
    reciprocal6_class          <= reciprocal5_class;
  end

  // --------------------------------------------------------------------------
  // Product tree, edge 6
  // --------------------------------------------------------------------------

  // Both bounds share the truncated difference T. The bound that rounds away
  // from zero is (T + 1) x R when the difference was inexact, so its extra
  // row R is prepared here beside the tree and joined in the final stage.
  // The tree takes T two bits at a time against 0, R, 2R and 3R, with 3R
  // formed a stage earlier, which leaves twelve rows.
  logic [11:0][47:0] partial;
  logic [47:0]       partial_sum;
  logic [47:0]       partial_carry;

  always_comb begin
    for (int row = 0; row < 12; row++) begin
      case (difference_significand[2*row +: 2])
        2'd0:    partial[row] = 48'd0;
        2'd1:    partial[row] = 48'(reciprocal5_significand) << (2 * row);
        2'd2:    partial[row] = 48'({reciprocal5_significand, 1'b0}) << (2 * row);
        default: partial[row] = 48'(reciprocal5_triple) << (2 * row);
      endcase
    end
  end

  carry_save_tree #(
    .ROWS  (12),
    .WIDTH (48)
  ) u_product_tree (
    .rows  (partial),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  // The far bound is rounded up in magnitude by adding 2^s - 1 before it is
  // cut at bit s, where s is 31 or 32 by normalization. Both constants are
  // folded into the extra row now to keep the final stage short.
  logic [32:0] far_row;
  logic [32:0] far_row_short;
  logic [32:0] far_row_long;

  assign far_row       = difference_inexact ? 33'(reciprocal5_significand) : 33'd0;
  assign far_row_short = far_row + 33'h0_7FFF_FFFF;
  assign far_row_long  = far_row + 33'h0_FFFF_FFFF;

  // classes of the near (truncated) and far bounds; two finite origins have a
  // finite exact difference, so a zero reciprocal gives +0 even where the far
  // bound overflowed to infinity
  logic              product_sign;
  logic              near_infinite;
  logic              far_infinite;
  logic              product_nan;
  logic              product_zero;
  logic signed [9:0] product_exponent;

  assign product_sign     = difference_sign ^ reciprocal5_class[2];
  assign near_infinite    = difference_infinite;
  assign far_infinite     = difference_infinite | (difference_up_overflow & ~reciprocal5_class[0]);
  assign product_nan      = difference_nan | reciprocal5_class[1]
                          | (difference_infinite & reciprocal5_class[0]);
  assign product_zero     = difference_zero | reciprocal5_class[0];
  assign product_exponent = difference_exponent + reciprocal5_exponent - 10'sd127;

  // product register
  logic              product_clock;
  logic [47:0]       product_sum;
  logic [47:0]       product_carry;
  logic [32:0]       product_far_short;
  logic [32:0]       product_far_long;
  logic              product_sign_q;
  logic signed [9:0] product_exponent_q;
  logic [3:0]        product_class;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_sum        <= partial_sum;
    product_carry      <= partial_carry;
    product_far_short  <= far_row_short;
    product_far_long   <= far_row_long;
    product_sign_q     <= product_sign;
    product_exponent_q <= product_exponent;
    product_class      <= {product_nan, near_infinite, far_infinite, product_zero};
  end

  // --------------------------------------------------------------------------
  // Final adds and outward rounding, edge 7
  // --------------------------------------------------------------------------

  // Every exponent a bound can take is known from the register, so its range
  // checks run beside the adders and only the final choice waits for them.
  function automatic logic [23:0] pack(logic sign, logic signed [9:0] exponent,
                                       logic [14:0] fraction, logic away);
    if (exponent <= 10'sd0) begin
      return away ? {sign, 8'd1, 15'd0} : 24'd0;
    end
    if (exponent >= 10'sd255) begin
      return away ? {sign, 8'hFF, 15'd0} : {sign, 8'hFE, 15'h7FFF};
    end
    return {sign, exponent[7:0], fraction};
  endfunction

  logic signed [9:0] exponent_plus_one;
  logic signed [9:0] exponent_plus_two;
  logic [23:0]       special_value;
  logic              near_special;
  logic              far_special;

  assign exponent_plus_one = product_exponent_q + 10'sd1;
  assign exponent_plus_two = product_exponent_q + 10'sd2;

  always_comb begin
    if (product_class[3]) begin
      special_value = 24'h7FC000;
    end else if (product_class[0]) begin
      special_value = 24'd0;
    end else begin
      special_value = {product_sign_q, 8'hFF, 15'd0};
    end
  end

  assign near_special = product_class[3] | product_class[2] | product_class[0];
  assign far_special  = product_class[3] | product_class[1] | product_class[0];

  // near bound: T x R, truncated
  logic [47:0] near_product;
  logic [23:0] near_value;

  assign near_product = product_sum + product_carry;

  always_comb begin
    if (near_special) begin
      near_value = special_value;
    end else if (near_product[47]) begin
      near_value = pack(product_sign_q, exponent_plus_one, near_product[46:32], 1'b0);
    end else begin
      near_value = pack(product_sign_q, product_exponent_q, near_product[45:31], 1'b0);
    end
  end

  // far bound: (T + 1) x R or T x R, rounded up with the folded constants
  logic [48:0] short_sum;
  logic [48:0] short_carry;
  logic [48:0] long_sum;
  logic [48:0] long_carry;
  logic [48:0] far_short;
  logic [48:0] far_long;
  logic [23:0] far_value;

  always_comb begin
    short_sum   = {1'b0, product_sum} ^ {1'b0, product_carry} ^ {16'd0, product_far_short};
    short_carry = {({1'b0, product_sum} & {1'b0, product_carry})
                 | ({1'b0, product_sum} & {16'd0, product_far_short})
                 | ({1'b0, product_carry} & {16'd0, product_far_short})} << 1;
    long_sum    = {1'b0, product_sum} ^ {1'b0, product_carry} ^ {16'd0, product_far_long};
    long_carry  = {({1'b0, product_sum} & {1'b0, product_carry})
                 | ({1'b0, product_sum} & {16'd0, product_far_long})
                 | ({1'b0, product_carry} & {16'd0, product_far_long})} << 1;
  end

  assign far_short = short_sum + short_carry;
  assign far_long  = long_sum + long_carry;

  // A short sum at or past 2^47 means the product needs the cut at bit 32,
  // and a long sum past 2^48 means it rounded up to the next binade.
  always_comb begin
    if (far_special) begin
      far_value = special_value;
    end else if (far_short[48:47] == 2'b00) begin
      far_value = pack(product_sign_q, product_exponent_q, far_short[45:31], 1'b1);
    end else if (far_long[48]) begin
      far_value = pack(product_sign_q, exponent_plus_two, 15'd0, 1'b1);
    end else begin
      far_value = pack(product_sign_q, exponent_plus_one, far_long[46:32], 1'b1);
    end
  end

  // With a negative product the far bound is the lower one.
  logic [23:0] offset_lo;
  logic [23:0] offset_hi;

  assign offset_lo = product_sign_q ? far_value : near_value;
  assign offset_hi = product_sign_q ? near_value : far_value;

  // --------------------------------------------------------------------------
  // Scale 2^e x r', edge 7
  // --------------------------------------------------------------------------

  logic [23:0] scale_lo;
  logic [23:0] scale_hi;

  round_fp24 u_scale_lo (
    .sign     (reciprocal6_class[2]),
    .away     (reciprocal6_class[2]),
    .exponent (reciprocal6_scale_exponent),
    .fraction (reciprocal6_significand[22:8]),
    .inexact  (|reciprocal6_significand[7:0]),
    .zero     (reciprocal6_class[0]),
    .infinite (1'b0),
    .nan      (reciprocal6_class[1]),
    .value    (scale_lo)
  );

  round_fp24 u_scale_hi (
    .sign     (reciprocal6_class[2]),
    .away     (~reciprocal6_class[2]),
    .exponent (reciprocal6_scale_exponent),
    .fraction (reciprocal6_significand[22:8]),
    .inexact  (|reciprocal6_significand[7:0]),
    .zero     (reciprocal6_class[0]),
    .infinite (1'b0),
    .nan      (reciprocal6_class[1]),
    .value    (scale_hi)
  );

  // output register
  logic output_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    axis_bus <= {reciprocal6_class[2], reciprocal6_class[3], offset_hi, scale_hi, offset_lo, scale_lo};
  end

endmodule
