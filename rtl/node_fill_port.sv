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
  logic         port_enable;
  logic         port_clk;

  // The beat registers take a beat through a data enable from accept, and
  // their clock gate opens on every cycle without hold, as every held stage
  // does. An enable from node_fill_valid reaches no clock gate in time at
  // the port's input budget: the tree clocks a gate ahead of its registers
  // by the gate's own delay and subtree, 166 ps for a gate of 32 registers
  // in run top-route-02 (setup -209.5 ps), and 207 ps for one of 320 in run
  // top-route-01. The gate's enable here comes from the hold register.
  assign port_enable = ~hold | core_reset;

  clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // Beat 0 staging
  always_ff @(posedge port_clk) begin
    if (core_reset) begin
      staging <= '0;
    end else if (accept & ~fill_last) begin
      staging <= fill_data;
    end
  end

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

  // Beat 1, slot and completion flag
  // No fill is accepted during a reset, since the ready is low then.
  always_ff @(posedge port_clk) begin
    if (accept & fill_last) begin
      upper_beat     <= fill_data;
      write_slot     <= fill_slot;
      write_complete <= first_beat_present;
    end
  end

  assign write_word = {upper_beat, staging};

endmodule
