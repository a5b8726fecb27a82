// ============================================================================
// snapshot_responder.sv : core side of the counter snapshot handshake
// ============================================================================

module snapshot_responder (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         request,
  input  logic         flush,
  input  logic [191:0] counters,

  output logic         acknowledge,
  output logic         blocked,
  output logic [191:0] held_counters
);

  // A core reset or a ring flush blocks the responder until the request is
  // seen low, so a request withdrawn by either reset is never answered late.
  logic blocked_next;
  logic acknowledge_next;
  logic capture;

  assign blocked_next     = reset || flush || (blocked && request);
  assign acknowledge_next = !reset && !flush && !blocked && request;
  assign capture          = acknowledge_next && !acknowledge;

  // Handshake registers
  logic handshake_enable;
  logic handshake_clock;

  assign handshake_enable = reset || (blocked_next != blocked) || (acknowledge_next != acknowledge);

  clock_gate u_handshake_gate (
    .clk         (clk),
    .enable      (handshake_enable),
    .test_enable (scan_en),
    .gated_clk   (handshake_clock)
  );

  always_ff @(posedge handshake_clock) begin
    if (reset) begin
      blocked     <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      blocked     <= blocked_next;
      acknowledge <= acknowledge_next;
    end
  end

  // Held copy
  logic hold_clock;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  // No reset here on purpose. The ring domain may be sampling this copy when
  // a core reset arrives, so it changes only on a new capture.
  always_ff @(posedge hold_clock) begin
    held_counters <= counters;
  end

endmodule
