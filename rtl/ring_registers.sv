// ============================================================================
// ring_registers.sv : ring control and snapshot registers
// ============================================================================

module ring_registers (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         access_write,
  input  logic [6:0]   access_address,
  input  logic [31:0]  access_data,
  output logic [31:0]  read_data,
  output logic         snapshot_write,

  input  logic         capture_counters,
  input  logic         capture_zero,
  input  logic [191:0] held_counters,

  input  logic         readback_complete,
  input  logic [127:0] readback_data,
  output logic         readback_busy,
  output logic         readback_memory,
  output logic [9:0]   readback_slot,
  output logic [2:0]   readback_slice,

  output logic [1:0]   control,
  output logic [7:0]   tile_enable
);

  // Register map
  localparam logic [6:0] CONTROL_ADDRESS     = 7'h00;
  localparam logic [6:0] TILE_ENABLE_ADDRESS = 7'h01;
  localparam logic [6:0] SNAPSHOT_ADDRESS    = 7'h02;
  localparam logic [6:0] REQUESTS_ADDRESS    = 7'h10;
  localparam logic [6:0] RESULTS_ADDRESS     = 7'h11;
  localparam logic [6:0] HITS_ADDRESS        = 7'h12;
  localparam logic [6:0] HOLD_CYCLES_ADDRESS = 7'h13;
  localparam logic [6:0] NODE_FILLS_ADDRESS  = 7'h14;
  localparam logic [6:0] RAY_LOADS_ADDRESS   = 7'h15;
  localparam logic [6:0] SELECT_ADDRESS      = 7'h20;
  localparam logic [6:0] START_ADDRESS       = 7'h21;
  localparam logic [6:0] STATUS_ADDRESS      = 7'h22;
  localparam logic [6:0] DATA0_ADDRESS       = 7'h24;
  localparam logic [6:0] DATA1_ADDRESS       = 7'h25;
  localparam logic [6:0] DATA2_ADDRESS       = 7'h26;
  localparam logic [6:0] DATA3_ADDRESS       = 7'h27;

  logic control_write;
  logic tile_enable_write;
  logic select_write;
  logic readback_start;

  assign control_write     = access_write && (access_address == CONTROL_ADDRESS);
  assign tile_enable_write = access_write && (access_address == TILE_ENABLE_ADDRESS);
  assign snapshot_write    = access_write && (access_address == SNAPSHOT_ADDRESS);
  assign select_write      = access_write && (access_address == SELECT_ADDRESS);
  assign readback_start    = access_write && (access_address == START_ADDRESS) && access_data[0]
                          && !readback_busy;

  // CONTROL
  logic control_enable;
  logic control_clock;

  assign control_enable = reset || control_write;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      control <= 2'b11;
    end else begin
      control <= access_data[1:0];
    end
  end

  // TILE_ENABLE
  logic tile_enable_enable;
  logic tile_enable_clock;

  assign tile_enable_enable = reset || tile_enable_write;

  clock_gate u_tile_enable_gate (
    .clk         (clk),
    .enable      (tile_enable_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_enable_clock)
  );

  always_ff @(posedge tile_enable_clock) begin
    if (reset) begin
      tile_enable <= 8'hFF;
    end else begin
      tile_enable <= access_data[7:0];
    end
  end

  // Snapshot registers
  logic [31:0] snapshot [6];
  logic        snapshot_enable;
  logic        snapshot_clock;

  assign snapshot_enable = reset || capture_counters || capture_zero;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  // held_counters comes from the core domain. It is sampled only with
  // capture_counters, which follows the synchronized acknowledge, so it is
  // stable here.
  always_ff @(posedge snapshot_clock) begin
    for (int i = 0; i < 6; i++) begin
      if (reset || capture_zero) begin
        snapshot[i] <= 32'd0;
      end else begin
        snapshot[i] <= held_counters[32*i +: 32];
      end
    end
  end

  // READBACK_SELECT
  logic       select_memory;
  logic [9:0] select_slot;
  logic [2:0] select_slice;
  logic       select_clock;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (reset || select_write),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    if (reset) begin
      select_memory <= 1'b0;
      select_slot   <= 10'd0;
      select_slice  <= 3'd0;
    end else begin
      select_memory <= access_data[24];
      select_slot   <= access_data[9:0];
      select_slice  <= access_data[18:16];
    end
  end

  // Select copy
  // No reset. The core side can still join on the copy in the core cycles
  // after a ring reset drops the request, so it changes only at a start.
  logic copy_clock;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (readback_start),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    readback_memory <= select_memory;
    readback_slot   <= select_slot;
    readback_slice  <= select_slice;
  end

  // READBACK_STATUS
  logic readback_done;
  logic status_clock;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (reset || readback_start || readback_complete),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (reset) begin
      readback_busy <= 1'b0;
      readback_done <= 1'b0;
    end else begin
      readback_busy <= readback_start;
      readback_done <= readback_complete;
    end
  end

  // READBACK_DATA0 to READBACK_DATA3
  // readback_data comes from the core domain and is sampled only with
  // readback_complete, which follows the synchronized acknowledge.
  logic [31:0] readback_word [4];
  logic        data_clock;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (reset || readback_complete),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    for (int i = 0; i < 4; i++) begin
      if (reset) begin
        readback_word[i] <= 32'd0;
      end else begin
        readback_word[i] <= readback_data[32*i +: 32];
      end
    end
  end

  // Read multiplexer
  always_comb begin
    case (access_address)
      CONTROL_ADDRESS:     read_data = {30'd0, control};
      TILE_ENABLE_ADDRESS: read_data = {24'd0, tile_enable};
      REQUESTS_ADDRESS:    read_data = snapshot[0];
      RESULTS_ADDRESS:     read_data = snapshot[1];
      HITS_ADDRESS:        read_data = snapshot[2];
      HOLD_CYCLES_ADDRESS: read_data = snapshot[3];
      NODE_FILLS_ADDRESS:  read_data = snapshot[4];
      RAY_LOADS_ADDRESS:   read_data = snapshot[5];
      SELECT_ADDRESS:      read_data = {7'd0, select_memory, 5'd0, select_slice, 6'd0, select_slot};
      STATUS_ADDRESS:      read_data = {30'd0, readback_done, readback_busy};
      DATA0_ADDRESS:       read_data = readback_word[0];
      DATA1_ADDRESS:       read_data = readback_word[1];
      DATA2_ADDRESS:       read_data = readback_word[2];
      DATA3_ADDRESS:       read_data = readback_word[3];
      default:             read_data = 32'd0;
    endcase
  end

endmodule
