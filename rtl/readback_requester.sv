// ============================================================================
// readback_requester.sv : ring side of the memory read-back handshake
// ============================================================================

module readback_requester (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic pending,
  input  logic acknowledge,
  input  logic blocked,

  output logic request,
  output logic flush,
  output logic complete
);

  // request and flush are plain register bits, because both cross to the
  // core domain.
  localparam logic [2:0] IDLE        = 3'b000;
  localparam logic [2:0] REQUEST     = 3'b001;
  localparam logic [2:0] FLUSH_WAIT  = 3'b010;
  localparam logic [2:0] RELEASE     = 3'b100;
  localparam logic [2:0] FLUSH_START = 3'b110;

  logic [2:0] state;
  logic [2:0] state_next;

  assign request  = state[0];
  assign flush    = state[1];
  assign complete = pending && (state == REQUEST) && acknowledge;

  // A request withdrawn on blocked stays pending and is raised again once
  // the core side is free. After a ring reset, flush is held until the core
  // side reports blocked, and FLUSH_START skips the first blocked sample
  // because it may predate the flush.
  always_comb begin
    case (state)
      FLUSH_START: begin
        state_next = FLUSH_WAIT;
      end
      FLUSH_WAIT: begin
        if (blocked) begin
          state_next = IDLE;
        end else begin
          state_next = FLUSH_WAIT;
        end
      end
      IDLE: begin
        if (pending && !blocked && !acknowledge) begin
          state_next = REQUEST;
        end else begin
          state_next = IDLE;
        end
      end
      REQUEST: begin
        if (acknowledge || blocked) begin
          state_next = RELEASE;
        end else begin
          state_next = REQUEST;
        end
      end
      RELEASE: begin
        if (!acknowledge) begin
          state_next = IDLE;
        end else begin
          state_next = RELEASE;
        end
      end
      default: begin
        state_next = FLUSH_START;
      end
    endcase
  end

  // State register
  logic state_enable;
  logic state_clock;

  assign state_enable = reset || (state_next != state);

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (reset) begin
      state <= FLUSH_START;
    end else begin
      state <= state_next;
    end
  end

endmodule
