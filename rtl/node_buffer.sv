// ============================================================================
// node_buffer.sv : node word banks of three macros each
// ============================================================================

module node_buffer #(
  parameter int NODE_ENTRIES    = 512,
  parameter int NODE_SLOT_WIDTH = 9
) (
  input  logic                       core_clk,
  input  logic                       scan_en,
  input  logic                       hold,

  input  logic                       read_enable,
  input  logic [NODE_SLOT_WIDTH-1:0] read_slot,
  input  logic                       write_enable,
  input  logic [NODE_SLOT_WIDTH-1:0] write_slot,
  input  logic [639:0]               write_word,
  input  logic                       readback_enable,
  input  logic [NODE_SLOT_WIDTH-1:0] readback_slot,
  input  logic [2:0]                 readback_slice,

  output logic [511:0]               read_word,
  output logic [127:0]               readback_word
);

  localparam int BANKS     = NODE_ENTRIES / 256;
  localparam int BANK_BITS = (BANKS > 1) ? $clog2(BANKS) : 1;

  logic [BANK_BITS-1:0]     read_bank_a;
  logic [BANK_BITS-1:0]     read_bank_b;
  logic [BANKS-1:0][511:0]  bank_word;
  logic [BANKS-1:0][127:0]  bank_upper_word;
  logic                     bank_clk;

  // Bank of the read in flight
  // One copy beside each read macro column, each selecting only its own
  // column's bits, because the banks stand too far apart for one register to
  // drive the whole select. Synthesis must keep the copies apart.
  always_ff @(posedge bank_clk) begin
    read_bank_a <= BANK_BITS'(read_slot >> 8);
    read_bank_b <= BANK_BITS'(read_slot >> 8);
  end

  clock_gate u_bank_gate (
    .clk         (core_clk),
    .enable      (read_enable & ~hold),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  assign read_word[255:0]   = bank_word[read_bank_a][255:0];
  assign read_word[511:256] = bank_word[read_bank_b][511:256];

  // Read-back slice
  // The read-back keeps its own select, because a request to the other bank
  // can be read at the same edge.
  logic [BANK_BITS-1:0] readback_bank;
  logic [2:0]           readback_part;
  logic                 readback_clk;

  always_ff @(posedge readback_clk) begin
    readback_bank <= BANK_BITS'(readback_slot >> 8);
    readback_part <= readback_slice;
  end

  clock_gate u_readback_gate (
    .clk         (core_clk),
    .enable      (readback_enable & ~hold),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_comb begin
    case (readback_part)
      3'd0:    readback_word = bank_word[readback_bank][127:0];
      3'd1:    readback_word = bank_word[readback_bank][255:128];
      3'd2:    readback_word = bank_word[readback_bank][383:256];
      3'd3:    readback_word = bank_word[readback_bank][511:384];
      default: readback_word = bank_upper_word[readback_bank];
    endcase
  end

  // Macro banks
  // A read-back enables only the macro that holds its slice, and word bits
  // 639:512 are read by the read-back alone.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       bank_read;
    logic       bank_write;
    logic       bank_readback;
    logic       access_a;
    logic       access_b;
    logic       access_c;
    logic [7:0] address;
    logic       macro_a_clk;
    logic       macro_b_clk;
    logic       macro_c_clk;

    assign bank_read     = read_enable & ((read_slot >> 8) == bank);
    assign bank_write    = write_enable & ((write_slot >> 8) == bank);
    assign bank_readback = readback_enable & ((readback_slot >> 8) == bank);
    assign access_a      = bank_read | bank_write | (bank_readback & (readback_slice[2:1] == 2'd0));
    assign access_b      = bank_read | bank_write | (bank_readback & (readback_slice[2:1] == 2'd1));
    assign access_c      = bank_write | (bank_readback & readback_slice[2]);

    always_comb begin
      if (bank_write) begin
        address = write_slot[7:0];
      end else if (bank_readback) begin
        address = readback_slot[7:0];
      end else begin
        address = read_slot[7:0];
      end
    end

    clock_gate u_macro_a_gate (
      .clk         (core_clk),
      .enable      (~hold),
      .test_enable (scan_en),
      .gated_clk   (macro_a_clk)
    );

    clock_gate u_macro_b_gate (
      .clk         (core_clk),
      .enable      (~hold),
      .test_enable (scan_en),
      .gated_clk   (macro_b_clk)
    );

    clock_gate u_macro_c_gate (
      .clk         (core_clk),
      .enable      (~hold),
      .test_enable (scan_en),
      .gated_clk   (macro_c_clk)
    );

    sram_256x256 u_macro_a (
      .clk   (macro_a_clk),
      .ce    (access_a),
      .we    (bank_write),
      .addr  (address),
      .wdata (write_word[255:0]),
      .rdata (bank_word[bank][255:0])
    );

    sram_256x256 u_macro_b (
      .clk   (macro_b_clk),
      .ce    (access_b),
      .we    (bank_write),
      .addr  (address),
      .wdata (write_word[511:256]),
      .rdata (bank_word[bank][511:256])
    );

    sram_256x128 u_macro_c (
      .clk   (macro_c_clk),
      .ce    (access_c),
      .we    (bank_write),
      .addr  (address),
      .wdata (write_word[639:512]),
      .rdata (bank_upper_word[bank])
    );
  end

endmodule
