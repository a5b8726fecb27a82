// ============================================================================
// node_fill_port.sv : node fill beat registers
// ============================================================================

module node_fill_port #(
  parameter int NODE_SLOT_WIDTH = 9
) (
  input  logic                       core_clk,
  input  logic                       core_reset,
  input  logic                       scan_en,
  input  logic                       hold,

  input  logic                       accept,
  input  logic                       fill_last,
  input  logic [NODE_SLOT_WIDTH-1:0] fill_slot,
  input  logic [319:0]               fill_data,

  output logic                       first_beat_present,
  output logic                       write_complete,
  output logic [NODE_SLOT_WIDTH-1:0] write_slot,
  output logic [639:0]               write_word
);

  logic [319:0] staging;
  logic [319:0] upper_beat;
  logic         staging_clk;
  logic         upper_clk;

  // Beat 0 staging
  always_ff @(posedge staging_clk) begin
    if (core_reset) begin
      staging <= '0;
    end else begin
      staging <= fill_data;
    end
  end

  clock_gate u_staging_gate (
    .clk         (core_clk),
    .enable      ((accept & ~fill_last & ~hold) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  // First beat present
  // Set by beat 0 and cleared by every last beat and by the reset, so a
  // last beat that arrives after a reset between the beats writes nothing.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      first_beat_present <= 1'b0;
    end else if (accept & ~hold) begin
      first_beat_present <= ~fill_last;
    end
  end

  // Beat 1 and slot
  always_ff @(posedge upper_clk) begin
    upper_beat     <= fill_data;
    write_slot     <= fill_slot;
    write_complete <= first_beat_present;
  end

  clock_gate u_upper_gate (
    .clk         (core_clk),
    .enable      (accept & fill_last & ~hold),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  assign write_word = {upper_beat, staging};

endmodule
