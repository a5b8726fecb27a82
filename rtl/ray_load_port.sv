// ============================================================================
// ray_load_port.sv : ray load capture and port registers
// ============================================================================

module ray_load_port (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         load_valid,
  input  logic         load_ready,
  input  logic [7:0]   load_slot,
  input  logic [255:0] load_data,

  input  logic         advance,
  input  logic         write_waiting,
  input  logic         write_issue,

  output logic         captured,
  output logic [7:0]   write_slot,
  output logic [255:0] write_data
);

  // Capture register
  logic         captured_valid;
  logic         captured_ready;
  logic [7:0]   captured_slot;
  logic [255:0] captured_data;

  capture_register #(
    .WIDTH (8 + 256)
  ) u_capture (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .hold           (hold),
    .valid          (load_valid),
    .ready          (load_ready),
    .data           ({load_slot, load_data}),
    .captured_valid (captured_valid),
    .captured_ready (captured_ready),
    .captured_data  ({captured_slot, captured_data})
  );

  assign captured = captured_valid & captured_ready;

  // Port register
  logic [7:0]   waiting_slot;
  logic [255:0] waiting_data;
  logic         port_clk;

  always_ff @(posedge port_clk) begin
    waiting_slot <= captured_slot;
    waiting_data <= captured_data;
  end

  clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (captured & ~write_issue & advance),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // Write data
  assign write_slot = write_waiting ? waiting_slot : captured_slot;
  assign write_data = write_waiting ? waiting_data : captured_data;

endmodule
