// ----------------------------------------------------------------------------
// rob_slice_write.sv  write stage and buffer access schedule
// ----------------------------------------------------------------------------

module rob_slice_write #(
  parameter int CTX_PER_SLICE = rob_pkg::CTX_PER_SLICE
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // segment at the FIFO head
  input  logic                      seg_valid,
  output logic                      seg_take,
  input  logic                      seg_accept,
  input  logic [7:0]                seg_slot,
  input  logic [16:0]               seg_meta,
  input  logic [511:0]              seg_data,

  input  logic [CTX_PER_SLICE-1:0]  change,

  // release read
  input  logic                      rel_grant,
  input  logic                      release_fire,
  input  logic [7:0]                release_slot,

  // finished write
  output logic                      ready_set,
  output logic [7:0]                ready_slot,

  // buffer port
  output logic                      mem_read,
  output logic                      mem_write,
  output logic [7:0]                mem_slot,
  output logic [16:0]               mem_meta,
  output logic [511:0]              mem_data
);

  localparam int W  = rob_pkg::LINES / CTX_PER_SLICE;
  localparam int LW = (W == 64) ? 6 : (W == 32) ? 5 : 4;

  logic          line_valid;
  logic [7:0]    line_slot;
  logic [16:0]   line_meta;
  logic [511:0]  line_data;
  logic          line_clk;
  logic          write_now;
  logic          discard;

  // ------------------------------------------------------------------------
  // Schedule
  // ------------------------------------------------------------------------

  // A grant cycle belongs to the read, so a held line waits and the FIFO head
  // waits behind it. This is the only stall in the slice.
  assign seg_take  = seg_valid && !(line_valid && rel_grant);
  assign write_now = line_valid && !rel_grant;

  assign discard = change[line_slot[7:LW]];

  // ------------------------------------------------------------------------
  // Line register
  // ------------------------------------------------------------------------

  // Every taken segment loads the register, dropped ones too. The valid bit
  // decides, which keeps the gate enable off the window test path.
  rob_clock_gate u_gate (
    .clk       (clk),
    .enable    (seg_take),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_slot <= seg_slot;
    line_meta <= seg_meta;
    line_data <= seg_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= seg_accept || (line_valid && rel_grant && !discard);
    end
  end

  assign ready_set  = write_now;
  assign ready_slot = line_slot;

  // ------------------------------------------------------------------------
  // Buffer port
  // ------------------------------------------------------------------------

  assign mem_read  = release_fire;
  assign mem_write = write_now;
  assign mem_slot  = rel_grant ? release_slot : line_slot;
  assign mem_meta  = line_meta;
  assign mem_data  = line_data;

endmodule
