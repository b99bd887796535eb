// ----------------------------------------------------------------------------
// xcheck_tb.sv  four-state idle run of rob_top and rob_slice
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Icarus 13 returns 1 from $isunknown of a concatenation even when every bit
// is known, so unknown bits are found by reduction XOR instead.
`define UNKNOWN(value) ((^(value)) === 1'bx)

// ============================================================================
// Top level
// ============================================================================

module xcheck_top_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 3300;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic         mc_ready;
  logic         rp_ready;
  logic         host_valid;
  logic [511:0] host_data;
  logic [63:0]  host_addr;
  logic [31:0]  host_meta;
  logic         ring_out_valid;
  logic [63:0]  ring_out_frame;
  logic [35:0]  scan_out;

  int           core_unknown = 0;
  int           ring_unknown = 0;
  int           core_checked = 0;
  int           ring_checked = 0;
  bit           core_live = 1'b0;
  bit           ring_live = 1'b0;

  // 909 ps and 10 ns
  always begin
    #0.454 core_clk = 1'b1;
    #0.455 core_clk = 1'b0;
  end

  always #5 ring_clk = ~ring_clk;

  rob_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .mc_valid       (1'b0),
    .mc_ready       (mc_ready),
    .mc_data        ('0),
    .mc_hdr         ('0),
    .rp_valid       (1'b0),
    .rp_ready       (rp_ready),
    .rp_data        ('0),
    .rp_hdr         ('0),
    .rp_beat        (1'b0),
    .host_valid     (host_valid),
    .host_ready     (1'b1),
    .host_data      (host_data),
    .host_addr      (host_addr),
    .host_meta      (host_meta),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_frame  ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  always @(negedge core_clk) begin
    if (core_live) begin
      core_checked++;
      if (`UNKNOWN({mc_ready, rp_ready, host_valid, scan_out})
          || (host_valid === 1'b1 && `UNKNOWN({host_data, host_addr, host_meta}))) begin
        core_unknown++;
        if (core_unknown <= 10) begin
          $display("xcheck: FAIL %0.3f ns mc_ready=%b rp_ready=%b host_valid=%b scan_out=%b",
                   $realtime, mc_ready, rp_ready, host_valid, scan_out);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring domain
  // --------------------------------------------------------------------------

  always @(negedge ring_clk) begin
    if (ring_live) begin
      ring_checked++;
      if (`UNKNOWN(ring_out_valid)
          || (ring_out_valid === 1'b1 && `UNKNOWN(ring_out_frame))) begin
        ring_unknown++;
        if (ring_unknown <= 10) begin
          $display("xcheck: FAIL %0.3f ns ring_out_valid=%b", $realtime, ring_out_valid);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_live = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    @(posedge core_clk);
    core_live = 1'b1;

    repeat (CHECK_CYCLES) @(posedge core_clk);
    $display("xcheck_core_cycles %0d", core_checked);
    $display("xcheck_ring_cycles %0d", ring_checked);
    $display("xcheck_unknown_cycles %0d", core_unknown + ring_unknown);
    if (core_unknown + ring_unknown == 0 && core_checked > 0 && ring_checked > 0) begin
      $display("XCHECK PASS rob_top");
    end else begin
      $display("XCHECK FAIL rob_top");
    end
    $finish;
  end

endmodule

// ============================================================================
// Slice alone
// ============================================================================

module xcheck_slice_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 1000;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;

  logic         in_credit;
  logic [2:0]   rel_request;
  logic         eg_valid;
  logic [511:0] eg_data;
  logic [63:0]  eg_addr;
  logic [31:0]  eg_meta;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic [3:0]   scan_out;

  int           unknown = 0;
  int           checked = 0;
  bit           live = 1'b0;

  always begin
    #0.454 core_clk = 1'b1;
    #0.455 core_clk = 1'b0;
  end

  rob_slice dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .in_valid    (1'b0),
    .in_hdr      ('0),
    .in_data     ('0),
    .in_credit   (in_credit),
    .rel_request (rel_request),
    .rel_grant   (1'b0),
    .eg_valid    (eg_valid),
    .eg_data     (eg_data),
    .eg_addr     (eg_addr),
    .eg_meta     (eg_meta),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    ('0),
    .reg_wdata   ('0),
    .reg_ack     (reg_ack),
    .reg_err     (reg_err),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  always @(negedge core_clk) begin
    if (live) begin
      checked++;
      if (`UNKNOWN({in_credit, rel_request, eg_valid, reg_ack, reg_err, scan_out})
          || (eg_valid === 1'b1 && `UNKNOWN({eg_data, eg_addr, eg_meta}))
          || (reg_ack === 1'b1 && `UNKNOWN(reg_rdata))) begin
        unknown++;
        if (unknown <= 10) begin
          $display("xcheck: FAIL %0.3f ns in_credit=%b rel_request=%b eg_valid=%b reg_ack=%b reg_err=%b scan_out=%b",
                   $realtime, in_credit, rel_request, eg_valid, reg_ack, reg_err, scan_out);
        end
      end
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    @(posedge core_clk);
    live = 1'b1;

    repeat (CHECK_CYCLES) @(posedge core_clk);
    $display("xcheck_core_cycles %0d", checked);
    $display("xcheck_unknown_cycles %0d", unknown);
    if (unknown == 0 && checked > 0) begin
      $display("XCHECK PASS rob_slice");
    end else begin
      $display("XCHECK FAIL rob_slice");
    end
    $finish;
  end

endmodule
