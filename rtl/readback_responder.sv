// ============================================================================
// readback_responder.sv : core side of the memory read-back handshake
// ============================================================================

module readback_responder (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic request,
  input  logic flush,
  input  logic advance,
  input  logic load,

  output logic join_order,
  output logic acknowledge,
  output logic blocked
);

  logic in_flight;
  logic in_flight_next;
  logic blocked_next;
  logic acknowledge_next;

  // A request is joined only while idle, and idle ends with the acknowledge
  // or blocked, both of which fall only once the request is seen low, so
  // every request is joined once.
  assign join_order = request & advance & ~reset & ~flush & ~blocked & ~acknowledge & ~in_flight;

  // A read in flight at a flush still loads its slice, so blocked is held
  // until it has, and its load raises no acknowledge. Otherwise the ring
  // could start a new read that this load would answer.
  //
  // A core reset blocks only while it sees the request high. A blocked pulse
  // over a low request could reach the ring after it has raised a request
  // that the core then joins, and the ring would withdraw and repeat a read
  // already in the order.
  assign in_flight_next   = ~reset & ((in_flight & ~load) | join_order);
  assign blocked_next     = (reset & request) | flush | (blocked & (request | in_flight));
  assign acknowledge_next = ~reset & ~flush & ~blocked & ((in_flight & load) | (acknowledge & request));

  // Handshake registers
  logic handshake_enable;
  logic handshake_clock;

  assign handshake_enable = reset
                          | (in_flight_next != in_flight)
                          | (blocked_next != blocked)
                          | (acknowledge_next != acknowledge);

  clock_gate u_handshake_gate (
    .clk         (clk),
    .enable      (handshake_enable),
    .test_enable (scan_en),
    .gated_clk   (handshake_clock)
  );

  always_ff @(posedge handshake_clock) begin
    in_flight   <= in_flight_next;
    blocked     <= blocked_next;
    acknowledge <= acknowledge_next;
  end

endmodule
