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

  localparam int GROUP_WIDTH = 32;
  localparam int GROUPS      = 320 / GROUP_WIDTH;

  logic [319:0]      staging;
  logic [319:0]      upper_beat;
  logic              staging_enable;
  logic              upper_enable;
  logic [GROUPS-1:0] staging_clk;
  logic [GROUPS:0]   upper_clk;

  // Each clock gate serves one group of 32 bits. A gate that feeds all 320
  // bits sits high in the clock tree and sees its clock about 200 ps ahead
  // of the registers, which the enable from node_fill_valid cannot meet at
  // the input budget; a gate for 32 bits sits next to its registers.
  assign staging_enable = (accept & ~fill_last & ~hold) | core_reset;
  assign upper_enable   = accept & fill_last & ~hold;

  // Beat 0 staging
  for (genvar group = 0; group < GROUPS; group++) begin : g_staging
    always_ff @(posedge staging_clk[group]) begin
      if (core_reset) begin
        staging[group*GROUP_WIDTH +: GROUP_WIDTH] <= '0;
      end else begin
        staging[group*GROUP_WIDTH +: GROUP_WIDTH] <= fill_data[group*GROUP_WIDTH +: GROUP_WIDTH];
      end
    end

    clock_gate u_staging_gate (
      .clk         (core_clk),
      .enable      (staging_enable),
      .test_enable (scan_en),
      .gated_clk   (staging_clk[group])
    );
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

  // Beat 1, with the slot and the completion flag on a gate of their own
  for (genvar group = 0; group < GROUPS; group++) begin : g_upper
    always_ff @(posedge upper_clk[group]) begin
      upper_beat[group*GROUP_WIDTH +: GROUP_WIDTH] <= fill_data[group*GROUP_WIDTH +: GROUP_WIDTH];
    end

    clock_gate u_upper_gate (
      .clk         (core_clk),
      .enable      (upper_enable),
      .test_enable (scan_en),
      .gated_clk   (upper_clk[group])
    );
  end

  always_ff @(posedge upper_clk[GROUPS]) begin
    write_slot     <= fill_slot;
    write_complete <= first_beat_present;
  end

  clock_gate u_slot_gate (
    .clk         (core_clk),
    .enable      (upper_enable),
    .test_enable (scan_en),
    .gated_clk   (upper_clk[GROUPS])
  );

  assign write_word = {upper_beat, staging};

endmodule
