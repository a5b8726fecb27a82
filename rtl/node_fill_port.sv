// ============================================================================
// node_fill_port.sv : node fill capture, staging and port registers
// ============================================================================

module node_fill_port #(
  parameter int NODE_SLOT_WIDTH = 9
) (
  input  logic                       core_clk,
  input  logic                       core_reset,
  input  logic                       scan_en,
  input  logic                       hold,

  input  logic                       fill_valid,
  input  logic                       fill_ready,
  input  logic                       fill_last,
  input  logic [NODE_SLOT_WIDTH-1:0] fill_slot,
  input  logic [319:0]               fill_data,

  input  logic                       advance,
  input  logic                       write_waiting,
  input  logic                       write_issue,

  output logic                       captured,
  output logic                       captured_last,
  output logic                       captured_write,
  output logic [NODE_SLOT_WIDTH-1:0] captured_slot,
  output logic                       first_beat_present_next,
  output logic [NODE_SLOT_WIDTH-1:0] write_slot,
  output logic [639:0]               write_word
);

  // ==========================================================================
  // Capture register
  // ==========================================================================

  logic         captured_valid;
  logic         captured_ready;
  logic [319:0] captured_data;

  capture_register #(
    .WIDTH (1 + NODE_SLOT_WIDTH + 320)
  ) u_capture (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .hold           (hold),
    .valid          (fill_valid),
    .ready          (fill_ready),
    .data           ({fill_last, fill_slot, fill_data}),
    .captured_valid (captured_valid),
    .captured_ready (captured_ready),
    .captured_data  ({captured_last, captured_slot, captured_data})
  );

  assign captured = captured_valid & captured_ready;

  // ==========================================================================
  // Beat 0 staging
  // ==========================================================================

  logic [319:0] staging;
  logic         staging_clk;
  logic         first_beat_present;

  always_ff @(posedge staging_clk) begin
    if (core_reset) begin
      staging <= '0;
    end else begin
      staging <= captured_data;
    end
  end

  clock_gate u_staging_gate (
    .clk         (core_clk),
    .enable      ((captured & ~captured_last & advance) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  // First beat present
  // Set by beat 0 and cleared by every last beat, as each leaves the capture
  // register, so a last beat after a reset between the beats writes nothing.
  assign first_beat_present_next = (captured & advance) ? ~captured_last : first_beat_present;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      first_beat_present <= 1'b0;
    end else begin
      first_beat_present <= first_beat_present_next;
    end
  end

  assign captured_write = captured & captured_last & first_beat_present;

  // ==========================================================================
  // Port register
  // ==========================================================================

  // A last beat that cannot be written at once waits here, while the staging
  // register keeps its beat 0. The ready stays low until it is written.
  logic [319:0]               upper_beat;
  logic [NODE_SLOT_WIDTH-1:0] waiting_slot;
  logic                       port_clk;

  always_ff @(posedge port_clk) begin
    upper_beat   <= captured_data;
    waiting_slot <= captured_slot;
  end

  clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (captured_write & ~write_issue & advance),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // Write word
  assign write_slot = write_waiting ? waiting_slot : captured_slot;
  assign write_word = {write_waiting ? upper_beat : captured_data, staging};

endmodule
