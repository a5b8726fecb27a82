// ============================================================================
// ring_stage.sv : register ring forwarding stage with skid entry
// ============================================================================

module ring_stage (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [47:0] out_data,

  output logic        access_write,
  output logic [6:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_data,
  input  logic        snapshot_write,
  output logic        snapshot_pending,
  input  logic        snapshot_done
);

  // Packet fields
  logic [6:0]  in_hop;
  logic        in_done;
  logic        in_write;
  logic        local_access;
  logic [47:0] rewritten;

  assign in_hop         = in_data[47:41];
  assign in_done        = in_data[40];
  assign in_write       = in_data[39];
  assign access_address = in_data[38:32];
  assign access_data    = in_data[31:0];

  assign local_access = !in_done && (in_hop == 7'd0);

  always_comb begin
    rewritten = in_data;
    if (local_access) begin
      rewritten[40] = 1'b1;
      if (!in_write) begin
        rewritten[31:0] = read_data;
      end
    end else if (!in_done) begin
      rewritten[47:41] = in_hop - 7'd1;
    end
  end

  // Handshakes
  logic main_valid;
  logic skid_valid;
  logic pending;
  logic out_valid_register;
  logic ready_register;
  logic accept;
  logic deliver;

  assign in_ready  = ready_register && !reset;
  assign out_valid = out_valid_register && !reset;
  assign accept    = in_valid && in_ready;
  assign deliver   = out_valid && out_ready;

  assign access_write     = accept && local_access && in_write;
  assign snapshot_pending = pending;

  // Occupancy next state
  logic main_valid_next;
  logic skid_valid_next;
  logic pending_next;

  always_comb begin
    if (!main_valid) begin
      main_valid_next = accept;
    end else if (deliver) begin
      main_valid_next = skid_valid || accept;
    end else begin
      main_valid_next = 1'b1;
    end

    if (skid_valid) begin
      skid_valid_next = !deliver;
    end else begin
      skid_valid_next = accept && main_valid && !deliver;
    end

    if (pending) begin
      pending_next = !snapshot_done;
    end else begin
      pending_next = accept && snapshot_write;
    end
  end

  // Occupancy registers
  logic control_enable;
  logic control_clock;

  assign control_enable = reset || accept || deliver || snapshot_done;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  // The SNAPSHOT packet is always the youngest entry, so it sits in the main
  // register exactly when the skid entry is empty. It is not offered until
  // the copy is done.
  always_ff @(posedge control_clock) begin
    if (reset) begin
      main_valid         <= 1'b0;
      skid_valid         <= 1'b0;
      pending            <= 1'b0;
      out_valid_register <= 1'b0;
      ready_register     <= 1'b1;
    end else begin
      main_valid         <= main_valid_next;
      skid_valid         <= skid_valid_next;
      pending            <= pending_next;
      out_valid_register <= main_valid_next && !(pending_next && !skid_valid_next);
      ready_register     <= !skid_valid_next && !pending_next;
    end
  end

  // Skid entry
  logic [47:0] skid_data;
  logic        skid_enable;
  logic        skid_clock;

  assign skid_enable = accept && main_valid && !deliver;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= rewritten;
  end

  // Main entry
  logic [47:0] main_data;
  logic        main_load;
  logic        main_enable;
  logic        main_clock;

  assign main_load   = (deliver || !main_valid) && (skid_valid || accept);
  assign main_enable = reset || main_load;

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_enable),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  always_ff @(posedge main_clock) begin
    if (reset) begin
      main_data <= 48'd0;
    end else if (skid_valid) begin
      main_data <= skid_data;
    end else begin
      main_data <= rewritten;
    end
  end

  assign out_data = main_data;

endmodule
