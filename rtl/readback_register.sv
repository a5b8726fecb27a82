// ============================================================================
// readback_register.sv : memory read-back slice register
// ============================================================================

module readback_register (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         node_issue,
  input  logic         ray_issue,
  input  logic         ray_upper,
  input  logic         zero_load,
  input  logic [127:0] node_slice,
  input  logic [255:0] ray_word,

  output logic         load,
  output logic [127:0] data
);

  // Read in flight
  logic node_read;
  logic ray_read;
  logic ray_read_upper;
  logic control_clk;

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      node_read <= 1'b0;
      ray_read  <= 1'b0;
    end else begin
      node_read <= node_issue;
      ray_read  <= ray_issue;
    end
    ray_read_upper <= ray_upper;
  end

  clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      (advance | core_reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Slice register
  // No reset, so that a slice that the ring is sampling stays stable through
  // a core reset. It loads at the first advancing edge after the read.
  logic         data_clk;
  logic [127:0] ray_slice;

  assign load      = (node_read | ray_read | zero_load) & advance;
  assign ray_slice = ray_read_upper ? ray_word[255:128] : ray_word[127:0];

  always_ff @(posedge data_clk) begin
    if (node_read) begin
      data <= node_slice;
    end else if (ray_read) begin
      data <= ray_slice;
    end else begin
      data <= '0;
    end
  end

  clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

endmodule
