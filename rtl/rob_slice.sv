// ----------------------------------------------------------------------------
// rob_slice.sv  reorder buffer slice
// ----------------------------------------------------------------------------

module rob_slice #(
  parameter int CTX_PER_SLICE = rob_pkg::CTX_PER_SLICE
) (
  input  logic          core_clk,
  input  logic          core_rst_n,

  // ingress
  input  logic          in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]   in_hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [511:0]  in_data,
  output logic          in_credit,

  // release
  output logic [2:0]    rel_request,
  input  logic          rel_grant,

  // egress
  output logic          eg_valid,
  output logic [511:0]  eg_data,
  output logic [63:0]   eg_addr,
  output logic [31:0]   eg_meta,

  // register bus
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic          reg_err,
  output logic [31:0]   reg_rdata,

  // scan
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]    scan_out
);

  localparam int HEADER_BITS = rob_pkg::HDR_BITS - rob_pkg::HDR_META_LSB;

  logic                                   rst_n;

  logic [HEADER_BITS-1:0]                 seg_header;
  logic                                   seg_valid;
  logic                                   seg_take;
  logic                                   seg_accept;
  logic [7:0]                             seg_slot;
  logic [15:0]                            seg_group;
  logic [23:0]                            seg_seq;
  logic [16:0]                            seg_meta;
  logic [511:0]                           seg_data;

  logic [CTX_PER_SLICE-1:0]               ctrl_write;
  logic [CTX_PER_SLICE-1:0]               group_write;
  logic [CTX_PER_SLICE-1:0]               start_write;
  logic [CTX_PER_SLICE-1:0]               base_low_write;
  logic [CTX_PER_SLICE-1:0]               base_high_write;
  logic [31:0]                            write_data;

  logic [CTX_PER_SLICE-1:0]               enabled;
  logic [CTX_PER_SLICE-1:0][15:0]         group;
  logic [CTX_PER_SLICE-1:0][23:0]         start;
  logic [CTX_PER_SLICE-1:0][63:0]         base;
  logic [CTX_PER_SLICE-1:0][23:0]         head;
  logic [CTX_PER_SLICE-1:0][31:0]         released;
  logic [CTX_PER_SLICE-1:0]               change;
  logic [CTX_PER_SLICE-1:0]               binding;

  logic                                   count_accepted;
  logic                                   count_duplicate;
  logic                                   count_late;
  logic                                   count_out_of_window;
  logic                                   count_unbound;

  logic                                   ready_set;
  logic [7:0]                             ready_slot;
  logic                                   release_fire;
  logic [7:0]                             release_slot;
  logic [63:0]                            release_address;
  logic                                   empty_grant;

  logic                                   mem_read;
  logic                                   mem_write;
  logic [7:0]                             mem_slot;
  logic [16:0]                            mem_meta;
  logic [511:0]                           mem_data;
  logic [511:0]                           read_data;
  logic [16:0]                            read_meta;

  // ------------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // ------------------------------------------------------------------------
  // Ingress FIFO
  // ------------------------------------------------------------------------

  // reserved header bits 6:0 are not stored
  rob_slice_fifo #(
    .HEADER_BITS (HEADER_BITS),
    .DATA_BITS   (rob_pkg::LINE_BITS)
  ) u_fifo (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (in_valid),
    .push_header (in_hdr[63:rob_pkg::HDR_META_LSB]),
    .push_data   (in_data),
    .pop         (seg_take),
    .head_valid  (seg_valid),
    .head_header (seg_header),
    .head_data   (seg_data),
    .credit      (in_credit)
  );

  assign seg_group = seg_header[HEADER_BITS-1 -: 16];
  assign seg_seq   = seg_header[HEADER_BITS-17 -: 24];
  assign seg_meta  = seg_header[16:0];

  // ------------------------------------------------------------------------
  // Context table
  // ------------------------------------------------------------------------

  rob_slice_context #(
    .CTX_PER_SLICE (CTX_PER_SLICE)
  ) u_context (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .ctrl_write          (ctrl_write),
    .group_write         (group_write),
    .start_write         (start_write),
    .base_low_write      (base_low_write),
    .base_high_write     (base_high_write),
    .write_data          (write_data),
    .seg_take            (seg_take),
    .seg_group           (seg_group),
    .seg_seq             (seg_seq),
    .seg_accept          (seg_accept),
    .seg_slot            (seg_slot),
    .release_fire        (release_fire),
    .release_slot        (release_slot),
    .enabled             (enabled),
    .group               (group),
    .start               (start),
    .base                (base),
    .head                (head),
    .change              (change),
    .binding             (binding),
    .count_accepted      (count_accepted),
    .count_duplicate     (count_duplicate),
    .count_late          (count_late),
    .count_out_of_window (count_out_of_window),
    .count_unbound       (count_unbound)
  );

  // ------------------------------------------------------------------------
  // Write stage and schedule
  // ------------------------------------------------------------------------

  rob_slice_write #(
    .CTX_PER_SLICE (CTX_PER_SLICE)
  ) u_write (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .seg_valid    (seg_valid),
    .seg_take     (seg_take),
    .seg_accept   (seg_accept),
    .seg_slot     (seg_slot),
    .seg_meta     (seg_meta),
    .seg_data     (seg_data),
    .change       (change),
    .rel_grant    (rel_grant),
    .release_fire (release_fire),
    .release_slot (release_slot),
    .ready_set    (ready_set),
    .ready_slot   (ready_slot),
    .mem_read     (mem_read),
    .mem_write    (mem_write),
    .mem_slot     (mem_slot),
    .mem_meta     (mem_meta),
    .mem_data     (mem_data)
  );

  // ------------------------------------------------------------------------
  // Release
  // ------------------------------------------------------------------------

  rob_slice_release #(
    .CTX_PER_SLICE (CTX_PER_SLICE)
  ) u_release (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .enabled         (enabled),
    .head            (head),
    .base            (base),
    .change          (change),
    .binding         (binding),
    .ready_set       (ready_set),
    .ready_slot      (ready_slot),
    .rel_grant       (rel_grant),
    .rel_request     (rel_request),
    .release_fire    (release_fire),
    .release_slot    (release_slot),
    .release_address (release_address),
    .empty_grant     (empty_grant),
    .released        (released)
  );

  // ------------------------------------------------------------------------
  // Line buffer and egress
  // ------------------------------------------------------------------------

  rob_slice_buffer u_buffer (
    .clk       (core_clk),
    .mem_read  (mem_read),
    .mem_write (mem_write),
    .mem_slot  (mem_slot),
    .mem_meta  (mem_meta),
    .mem_data  (mem_data),
    .read_data (read_data),
    .read_meta (read_meta)
  );

  rob_slice_egress u_egress (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .release_fire    (release_fire),
    .release_address (release_address),
    .read_data       (read_data),
    .read_meta       (read_meta),
    .eg_valid        (eg_valid),
    .eg_data         (eg_data),
    .eg_addr         (eg_addr),
    .eg_meta         (eg_meta)
  );

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  rob_slice_regs #(
    .CTX_PER_SLICE (CTX_PER_SLICE)
  ) u_regs (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_err             (reg_err),
    .reg_rdata           (reg_rdata),
    .ctrl_write          (ctrl_write),
    .group_write         (group_write),
    .start_write         (start_write),
    .base_low_write      (base_low_write),
    .base_high_write     (base_high_write),
    .write_data          (write_data),
    .enabled             (enabled),
    .group               (group),
    .start               (start),
    .base                (base),
    .head                (head),
    .released            (released),
    .count_accepted      (count_accepted),
    .count_duplicate     (count_duplicate),
    .count_late          (count_late),
    .count_out_of_window (count_out_of_window),
    .count_unbound       (count_unbound),
    .count_released      (release_fire),
    .count_empty_grant   (empty_grant)
  );

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------

  // chains are stitched in the layout flow
  assign scan_out = 4'd0;

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------

  logic grant_before;

  always_ff @(posedge core_clk) begin
    grant_before <= rel_grant;
  end

  // Checks start once reset has been low for four cycles in a row. Gate-level
  // runs begin from a random state, and the reset pipeline ahead of this
  // module holds random values for up to three cycles.
  logic [2:0] reset_run = 3'd0;
  logic       checking  = 1'b0;

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      reset_run <= 3'd0;
    end else if (reset_run != 3'd4) begin
      reset_run <= reset_run + 3'd1;
    end
    if (reset_run == 3'd4) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && checking) begin
      grant_spacing: assert (!(rel_grant && grant_before));
    end
  end

endmodule
