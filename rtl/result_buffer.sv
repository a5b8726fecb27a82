// ============================================================================
// result_buffer.sv : result port register and skid entries
// ============================================================================

module result_buffer (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         region_reset,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         in_valid,
  input  logic [231:0] in_data,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [231:0] result_data,
  output logic         delivered
);

  // The port register and two skid entries hold every result that the
  // pipeline can still deliver after result_valid meets a low result_ready:
  // one at that edge and one at the next, before the second-level holds stop
  // the sorter.
  logic         head_valid;
  logic         first_valid;
  logic         second_valid;
  logic [231:0] first_data;
  logic [231:0] second_data;
  logic         push;
  logic         pop;
  logic         head_load;
  logic         first_load;
  logic         second_load;
  logic         valid_clk;
  logic         head_clk;
  logic         first_clk;
  logic         second_clk;

  // The offer is withdrawn with core_reset and stays off until the valid
  // bits, cleared by the region reset a cycle later, are loaded again. The
  // region reset term covers a core_reset pulse of one cycle.
  assign result_valid = head_valid & ~(core_reset | region_reset);

  assign push      = in_valid & ~hold;
  assign pop       = result_valid & result_ready;
  assign delivered = pop;

  // Entry moves
  assign head_load   = pop | ~head_valid;
  assign first_load  = pop ? first_valid : (~first_valid & head_valid & push);
  assign second_load = push & (pop ? second_valid : first_valid);

  // Valid bits
  always_ff @(posedge valid_clk) begin
    if (region_reset) begin
      head_valid   <= 1'b0;
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else if (pop) begin
      head_valid   <= first_valid | push;
      first_valid  <= second_valid | (first_valid & push);
      second_valid <= second_valid & push;
    end else begin
      head_valid   <= head_valid | push;
      first_valid  <= first_valid | (head_valid & push);
      second_valid <= second_valid | (first_valid & push);
    end
  end

  clock_gate u_valid_gate (
    .clk         (core_clk),
    .enable      (push | pop | region_reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  // Port register
  always_ff @(posedge head_clk) begin
    result_data <= first_valid ? first_data : in_data;
  end

  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load & (push | first_valid)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // Skid entries
  always_ff @(posedge first_clk) begin
    first_data <= second_valid ? second_data : in_data;
  end

  clock_gate u_first_gate (
    .clk         (core_clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= in_data;
  end

  clock_gate u_second_gate (
    .clk         (core_clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

endmodule
