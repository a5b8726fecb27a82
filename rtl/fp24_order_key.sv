// ============================================================================
// fp24_order_key.sv : FP24 to unsigned compare key
// ============================================================================

module fp24_order_key (
  input  logic [23:0] value,
  output logic [23:0] key,
  output logic        nan
);

  // every zero maps to the key of +0
  always_comb begin
    if (value[22:15] == 8'd0) begin
      key = 24'h800000;
    end else if (value[23]) begin
      key = ~value;
    end else begin
      key = value | 24'h800000;
    end
  end

  assign nan = (value[22:15] == 8'hFF) & (value[14:0] != 15'd0);

endmodule
