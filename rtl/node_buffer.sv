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

  output logic [511:0]               read_word
);

  localparam int BANKS     = NODE_ENTRIES / 256;
  localparam int BANK_BITS = (BANKS > 1) ? $clog2(BANKS) : 1;

  logic [BANK_BITS-1:0]     read_bank_a;
  logic [BANK_BITS-1:0]     read_bank_b;
  logic [BANKS-1:0][511:0]  bank_word;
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

  // Macro banks
  // Word bits 639:512 are stored for the fill port only and never read, so
  // the third macro of each bank is enabled on writes alone.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       bank_read;
    logic       bank_write;
    logic       access;
    logic [7:0] address;
    logic       macro_a_clk;
    logic       macro_b_clk;
    logic       macro_c_clk;

    assign bank_read  = read_enable & ((read_slot >> 8) == bank);
    assign bank_write = write_enable & ((write_slot >> 8) == bank);
    assign access     = bank_read | bank_write;
    assign address    = bank_write ? write_slot[7:0] : read_slot[7:0];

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
      .ce    (access),
      .we    (bank_write),
      .addr  (address),
      .wdata (write_word[255:0]),
      .rdata (bank_word[bank][255:0])
    );

    sram_256x256 u_macro_b (
      .clk   (macro_b_clk),
      .ce    (access),
      .we    (bank_write),
      .addr  (address),
      .wdata (write_word[511:256]),
      .rdata (bank_word[bank][511:256])
    );

    sram_256x128 u_macro_c (
      .clk   (macro_c_clk),
      .ce    (bank_write),
      .we    (bank_write),
      .addr  (write_slot[7:0]),
      .wdata (write_word[639:512]),
      .rdata ()
    );
  end

endmodule
