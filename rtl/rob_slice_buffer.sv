// ----------------------------------------------------------------------------
// rob_slice_buffer.sv  line and metadata macros, bank multiplexer
// ----------------------------------------------------------------------------

module rob_slice_buffer (
  input  logic          clk,

  input  logic          mem_read,
  input  logic          mem_write,
  input  logic [7:0]    mem_slot,
  input  logic [16:0]   mem_meta,
  input  logic [511:0]  mem_data,

  output logic [511:0]  read_data,
  output logic [16:0]   read_meta
);

  localparam int BANKS = 4;

  logic                        access;
  logic [BANKS-1:0]            bank_enable;
  logic [BANKS-1:0][511:0]     bank_data;
  logic [1:0]                  read_bank;
  // the macro word carries 15 zero bits above the metadata
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]                 meta_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign access      = mem_read || mem_write;
  assign bank_enable = {BANKS{access}} & (BANKS'(1) << mem_slot[7:6]);

  // ------------------------------------------------------------------------
  // Data banks, half A low and half B high
  // ------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rob_sram_64x256 u_half_a (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (mem_write),
      .address    (mem_slot[5:0]),
      .write_data (mem_data[255:0]),
      .read_data  (bank_data[b][255:0])
    );

    rob_sram_64x256 u_half_b (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (mem_write),
      .address    (mem_slot[5:0]),
      .write_data (mem_data[511:256]),
      .read_data  (bank_data[b][511:256])
    );
  end

  // ------------------------------------------------------------------------
  // Metadata
  // ------------------------------------------------------------------------

  rob_sram_256x32 u_meta (
    .clk        (clk),
    .enable     (access),
    .write      (mem_write),
    .address    (mem_slot),
    .write_data ({15'd0, mem_meta}),
    .read_data  (meta_word)
  );

  // ------------------------------------------------------------------------
  // Bank multiplexer
  // ------------------------------------------------------------------------

  // The macros hold rd_out between reads, so the bank of the last access
  // selects. The egress register ignores the output after a write.
  always_ff @(posedge clk) begin
    read_bank <= mem_slot[7:6];
  end

  assign read_data = bank_data[read_bank];
  assign read_meta = meta_word[16:0];

endmodule
