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
  logic         head_open;
  logic         first_open;
  logic         second_open;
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

  // Clock gate enables
  // No gate enable depends on result_ready. Each gate opens on the valid
  // bits and the incoming result alone, on a superset of the cycles in which
  // its entry may load, and result_ready reaches only the data-hold
  // multiplexers at the registers' inputs. An input pin that fans out to
  // gate enables across the result bank missed setup by 46.7 ps, because a
  // gate's clock arrives ahead of its registers' and its setup is longer.
  assign head_open   = push | first_valid;
  assign first_open  = first_valid | (head_valid & push);
  assign second_open = push & (first_valid | second_valid);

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
    .enable      (push | head_valid | region_reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  // Port register
  always_ff @(posedge head_clk) begin
    if (head_load) begin
      result_data <= first_valid ? first_data : in_data;
    end
  end

  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_open),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // Skid entries
  always_ff @(posedge first_clk) begin
    if (first_load) begin
      first_data <= second_valid ? second_data : in_data;
    end
  end

  clock_gate u_first_gate (
    .clk         (core_clk),
    .enable      (first_open),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge second_clk) begin
    if (second_load) begin
      second_data <= in_data;
    end
  end

  clock_gate u_second_gate (
    .clk         (core_clk),
    .enable      (second_open),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

endmodule
