// ----------------------------------------------------------------------------
// rob_top.sv  receive reorder buffer top level
// ----------------------------------------------------------------------------

module rob_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         mc_valid,
  output logic         mc_ready,
  input  logic [511:0] mc_data,
  input  logic [63:0]  mc_hdr,

  input  logic         rp_valid,
  output logic         rp_ready,
  input  logic [255:0] rp_data,
  input  logic [63:0]  rp_hdr,
  input  logic         rp_beat,

  output logic         host_valid,
  input  logic         host_ready,
  output logic [511:0] host_data,
  output logic [63:0]  host_addr,
  output logic [31:0]  host_meta,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_frame,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_frame,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]  scan_out
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic slice_rst_n;
  logic logic_rst_n;
  logic ports_open_next;
  logic reset_active;

  rob_top_reset u_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .slice_rst_n     (slice_rst_n),
    .logic_rst_n     (logic_rst_n),
    .ports_open_next (ports_open_next),
    .reset_active    (reset_active)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic         mc_head_valid;
  logic [575:0] mc_head;
  logic         mc_pop;
  logic         rp_head_valid;
  logic [320:0] rp_head;
  logic         rp_pop;
  logic         line_ready;
  logic         line_valid;
  logic [2:0]   line_slice;
  logic [63:0]  line_hdr;
  logic [511:0] line_data;
  logic         line_taken;
  logic [31:0]  beat0_drops;
  logic [31:0]  beat1_drops;
  logic [7:0]   send_valid;
  logic         send_repair;
  logic [63:0]  send_hdr;
  logic [511:0] send_data;
  logic [7:0]   slice_in_credit;

  // skid buffers
  rob_ingress_skid #(
    .WIDTH (576)
  ) u_mc_skid (
    .clk       (core_clk),
    .rst_n     (logic_rst_n),
    .open_next (ports_open_next),
    .scan_en   (scan_en),
    .in_valid  (mc_valid),
    .in_ready  (mc_ready),
    .in_data   ({mc_hdr, mc_data}),
    .out_valid (mc_head_valid),
    .out_data  (mc_head),
    .out_pop   (mc_pop)
  );

  rob_ingress_skid #(
    .WIDTH (321)
  ) u_rp_skid (
    .clk       (core_clk),
    .rst_n     (logic_rst_n),
    .open_next (ports_open_next),
    .scan_en   (scan_en),
    .in_valid  (rp_valid),
    .in_ready  (rp_ready),
    .in_data   ({rp_beat, rp_hdr, rp_data}),
    .out_valid (rp_head_valid),
    .out_data  (rp_head),
    .out_pop   (rp_pop)
  );

  // repair gather
  rob_ingress_gather u_gather (
    .clk         (core_clk),
    .rst_n       (logic_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (rp_head_valid),
    .beat_second (rp_head[320]),
    .beat_hdr    (rp_head[319:256]),
    .beat_data   (rp_head[255:0]),
    .beat_pop    (rp_pop),
    .line_ready  (line_ready),
    .line_valid  (line_valid),
    .line_slice  (line_slice),
    .line_hdr    (line_hdr),
    .line_data   (line_data),
    .line_taken  (line_taken),
    .beat0_drops (beat0_drops),
    .beat1_drops (beat1_drops)
  );

  // arbiter and credits
  rob_ingress_arbiter u_ingress_arbiter (
    .clk         (core_clk),
    .rst_n       (logic_rst_n),
    .line_ready  (line_ready),
    .line_valid  (line_valid),
    .line_slice  (line_slice),
    .line_taken  (line_taken),
    .mc_valid    (mc_head_valid),
    .mc_group    (mc_head[575:560]),
    .mc_pop      (mc_pop),
    .send_valid  (send_valid),
    .send_repair (send_repair),
    .in_credit   (slice_in_credit)
  );

  assign send_hdr  = send_repair ? line_hdr : mc_head[575:512];
  assign send_data = send_repair ? line_data : mc_head[511:0];

  // ==========================================================================
  // Broadcast
  // ==========================================================================

  logic [7:0]   west_valid;
  logic [63:0]  west_hdr;
  logic [511:0] west_data;
  logic [3:0]   centre_valid;
  logic [63:0]  centre_hdr;
  logic [511:0] centre_data;

  // stage 1 at the west end, slices 0, 1, 4 and 5
  rob_ingress_stage #(
    .VALIDS (8)
  ) u_stage_west (
    .clk       (core_clk),
    .rst_n     (logic_rst_n),
    .in_valid  (send_valid),
    .in_hdr    (send_hdr),
    .in_data   (send_data),
    .out_valid (west_valid),
    .out_hdr   (west_hdr),
    .out_data  (west_data)
  );

  // stage 2 at the centre, slices 2, 3, 6 and 7
  rob_ingress_stage #(
    .VALIDS (4)
  ) u_stage_centre (
    .clk       (core_clk),
    .rst_n     (logic_rst_n),
    .in_valid  ({west_valid[7], west_valid[6], west_valid[3], west_valid[2]}),
    .in_hdr    (west_hdr),
    .in_data   (west_data),
    .out_valid (centre_valid),
    .out_hdr   (centre_hdr),
    .out_data  (centre_data)
  );

  // ==========================================================================
  // Release
  // ==========================================================================

  logic [7:0][2:0]   slice_rel_request;
  logic [7:0]        slice_rel_grant;
  logic [7:0]        slice_eg_valid;
  logic [7:0][511:0] slice_eg_data;
  logic [7:0][63:0]  slice_eg_addr;
  logic [7:0][31:0]  slice_eg_meta;
  logic              centre_line_valid;
  logic [511:0]      centre_line_data;
  logic [63:0]       centre_line_addr;
  logic [31:0]       centre_line_meta;
  logic              east_line_valid;
  logic [511:0]      east_line_data;
  logic [63:0]       east_line_addr;
  logic [31:0]       east_line_meta;
  logic              slot_old;
  logic              host_accept;
  logic              mark_event;
  logic              drain_pipe;
  logic              drain_host;

  rob_release_arbiter u_release_arbiter (
    .clk            (core_clk),
    .rst_n          (logic_rst_n),
    .rel_request    (slice_rel_request),
    .rel_grant      (slice_rel_grant),
    .centre_arrived (centre_line_valid),
    .line_arrived   (east_line_valid),
    .host_accept    (host_accept),
    .slot_old       (slot_old),
    .mark_event     (mark_event),
    .drain_pipe     (drain_pipe)
  );

  // merge at the centre, west slices
  rob_release_merge #(
    .LINE_IN (1'b0)
  ) u_merge_centre (
    .clk       (core_clk),
    .rst_n     (logic_rst_n),
    .up_valid  (1'b0),
    .up_data   (512'd0),
    .up_addr   (64'd0),
    .up_meta   (32'd0),
    .eg_valid  ({slice_eg_valid[5], slice_eg_valid[4], slice_eg_valid[1], slice_eg_valid[0]}),
    .eg_data   ({slice_eg_data[5], slice_eg_data[4], slice_eg_data[1], slice_eg_data[0]}),
    .eg_addr   ({slice_eg_addr[5], slice_eg_addr[4], slice_eg_addr[1], slice_eg_addr[0]}),
    .eg_meta   ({slice_eg_meta[5], slice_eg_meta[4], slice_eg_meta[1], slice_eg_meta[0]}),
    .out_valid (centre_line_valid),
    .out_data  (centre_line_data),
    .out_addr  (centre_line_addr),
    .out_meta  (centre_line_meta)
  );

  // merge at the east end, east slices
  rob_release_merge u_merge_east (
    .clk       (core_clk),
    .rst_n     (logic_rst_n),
    .up_valid  (centre_line_valid),
    .up_data   (centre_line_data),
    .up_addr   (centre_line_addr),
    .up_meta   (centre_line_meta),
    .eg_valid  ({slice_eg_valid[7], slice_eg_valid[6], slice_eg_valid[3], slice_eg_valid[2]}),
    .eg_data   ({slice_eg_data[7], slice_eg_data[6], slice_eg_data[3], slice_eg_data[2]}),
    .eg_addr   ({slice_eg_addr[7], slice_eg_addr[6], slice_eg_addr[3], slice_eg_addr[2]}),
    .eg_meta   ({slice_eg_meta[7], slice_eg_meta[6], slice_eg_meta[3], slice_eg_meta[2]}),
    .out_valid (east_line_valid),
    .out_data  (east_line_data),
    .out_addr  (east_line_addr),
    .out_meta  (east_line_meta)
  );

  // host output
  rob_host_port u_host_port (
    .clk        (core_clk),
    .rst_n      (logic_rst_n),
    .open_next  (ports_open_next),
    .scan_en    (scan_en),
    .in_valid   (east_line_valid),
    .in_data    (east_line_data),
    .in_addr    (east_line_addr),
    .in_meta    (east_line_meta),
    .in_old     (slot_old),
    .mark_event (mark_event),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .host_data  (host_data),
    .host_addr  (host_addr),
    .host_meta  (host_meta),
    .accepted   (host_accept),
    .drain_host (drain_host)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic              cross_req;
  logic              cross_write;
  logic [15:0]       cross_addr;
  logic [31:0]       cross_wdata;
  logic              cross_ack;
  logic [1:0]        cross_status;
  logic [31:0]       cross_rdata;
  logic              local_write;
  logic [31:0]       local_rdata;
  logic [7:0]        slice_reg_req;
  logic              reg_write;
  logic [11:0]       reg_addr;
  logic [31:0]       reg_wdata;
  logic [7:0]        slice_reg_ack;
  logic [7:0]        slice_reg_err;
  logic [7:0][31:0]  slice_reg_rdata;

  rob_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .cross_req      (cross_req),
    .cross_write    (cross_write),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .cross_ack      (cross_ack),
    .cross_status   (cross_status),
    .cross_rdata    (cross_rdata)
  );

  rob_ring_endpoint u_ring_endpoint (
    .core_clk       (core_clk),
    .rst_n          (logic_rst_n),
    .reset_active   (reset_active),
    .cross_req      (cross_req),
    .cross_write    (cross_write),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .cross_ack      (cross_ack),
    .cross_status   (cross_status),
    .cross_rdata    (cross_rdata),
    .local_write    (local_write),
    .local_rdata    (local_rdata),
    .reg_req        (slice_reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (slice_reg_ack),
    .reg_err        (slice_reg_err),
    .reg_rdata      (slice_reg_rdata),
    .mark_event     (mark_event)
  );

  rob_top_registers u_registers (
    .clk         (core_clk),
    .rst_n       (logic_rst_n),
    .write       (local_write),
    .addr        (cross_addr[2:0]),
    .wdata       (cross_wdata),
    .rdata       (local_rdata),
    .host_accept (host_accept),
    .beat0_drops (beat0_drops),
    .beat1_drops (beat1_drops),
    .drain       (drain_pipe | drain_host)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  // The top's own chains are stitched in the layout flow.
  assign scan_out[35:32] = 4'd0;

  rob_slice u_slice0 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n),
    .in_valid    (west_valid[0]),
    .in_hdr      (west_hdr),
    .in_data     (west_data),
    .in_credit   (slice_in_credit[0]),
    .rel_request (slice_rel_request[0]),
    .rel_grant   (slice_rel_grant[0]),
    .eg_valid    (slice_eg_valid[0]),
    .eg_data     (slice_eg_data[0]),
    .eg_addr     (slice_eg_addr[0]),
    .eg_meta     (slice_eg_meta[0]),
    .reg_req     (slice_reg_req[0]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (slice_reg_ack[0]),
    .reg_err     (slice_reg_err[0]),
    .reg_rdata   (slice_reg_rdata[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  rob_slice u_slice1 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n),
    .in_valid    (west_valid[1]),
    .in_hdr      (west_hdr),
    .in_data     (west_data),
    .in_credit   (slice_in_credit[1]),
    .rel_request (slice_rel_request[1]),
    .rel_grant   (slice_rel_grant[1]),
    .eg_valid    (slice_eg_valid[1]),
    .eg_data     (slice_eg_data[1]),
    .eg_addr     (slice_eg_addr[1]),
    .eg_meta     (slice_eg_meta[1]),
    .reg_req     (slice_reg_req[1]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (slice_reg_ack[1]),
    .reg_err     (slice_reg_err[1]),
    .reg_rdata   (slice_reg_rdata[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  rob_slice u_slice2 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n),
    .in_valid    (centre_valid[0]),
    .in_hdr      (centre_hdr),
    .in_data     (centre_data),
    .in_credit   (slice_in_credit[2]),
    .rel_request (slice_rel_request[2]),
    .rel_grant   (slice_rel_grant[2]),
    .eg_valid    (slice_eg_valid[2]),
    .eg_data     (slice_eg_data[2]),
    .eg_addr     (slice_eg_addr[2]),
    .eg_meta     (slice_eg_meta[2]),
    .reg_req     (slice_reg_req[2]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (slice_reg_ack[2]),
    .reg_err     (slice_reg_err[2]),
    .reg_rdata   (slice_reg_rdata[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  rob_slice u_slice3 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n),
    .in_valid    (centre_valid[1]),
    .in_hdr      (centre_hdr),
    .in_data     (centre_data),
    .in_credit   (slice_in_credit[3]),
    .rel_request (slice_rel_request[3]),
    .rel_grant   (slice_rel_grant[3]),
    .eg_valid    (slice_eg_valid[3]),
    .eg_data     (slice_eg_data[3]),
    .eg_addr     (slice_eg_addr[3]),
    .eg_meta     (slice_eg_meta[3]),
    .reg_req     (slice_reg_req[3]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (slice_reg_ack[3]),
    .reg_err     (slice_reg_err[3]),
    .reg_rdata   (slice_reg_rdata[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  rob_slice u_slice4 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n),
    .in_valid    (west_valid[4]),
    .in_hdr      (west_hdr),
    .in_data     (west_data),
    .in_credit   (slice_in_credit[4]),
    .rel_request (slice_rel_request[4]),
    .rel_grant   (slice_rel_grant[4]),
    .eg_valid    (slice_eg_valid[4]),
    .eg_data     (slice_eg_data[4]),
    .eg_addr     (slice_eg_addr[4]),
    .eg_meta     (slice_eg_meta[4]),
    .reg_req     (slice_reg_req[4]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (slice_reg_ack[4]),
    .reg_err     (slice_reg_err[4]),
    .reg_rdata   (slice_reg_rdata[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  rob_slice u_slice5 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n),
    .in_valid    (west_valid[5]),
    .in_hdr      (west_hdr),
    .in_data     (west_data),
    .in_credit   (slice_in_credit[5]),
    .rel_request (slice_rel_request[5]),
    .rel_grant   (slice_rel_grant[5]),
    .eg_valid    (slice_eg_valid[5]),
    .eg_data     (slice_eg_data[5]),
    .eg_addr     (slice_eg_addr[5]),
    .eg_meta     (slice_eg_meta[5]),
    .reg_req     (slice_reg_req[5]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (slice_reg_ack[5]),
    .reg_err     (slice_reg_err[5]),
    .reg_rdata   (slice_reg_rdata[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  rob_slice u_slice6 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n),
    .in_valid    (centre_valid[2]),
    .in_hdr      (centre_hdr),
    .in_data     (centre_data),
    .in_credit   (slice_in_credit[6]),
    .rel_request (slice_rel_request[6]),
    .rel_grant   (slice_rel_grant[6]),
    .eg_valid    (slice_eg_valid[6]),
    .eg_data     (slice_eg_data[6]),
    .eg_addr     (slice_eg_addr[6]),
    .eg_meta     (slice_eg_meta[6]),
    .reg_req     (slice_reg_req[6]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (slice_reg_ack[6]),
    .reg_err     (slice_reg_err[6]),
    .reg_rdata   (slice_reg_rdata[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  rob_slice u_slice7 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_rst_n),
    .in_valid    (centre_valid[3]),
    .in_hdr      (centre_hdr),
    .in_data     (centre_data),
    .in_credit   (slice_in_credit[7]),
    .rel_request (slice_rel_request[7]),
    .rel_grant   (slice_rel_grant[7]),
    .eg_valid    (slice_eg_valid[7]),
    .eg_data     (slice_eg_data[7]),
    .eg_addr     (slice_eg_addr[7]),
    .eg_meta     (slice_eg_meta[7]),
    .reg_req     (slice_reg_req[7]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (slice_reg_ack[7]),
    .reg_err     (slice_reg_err[7]),
    .reg_rdata   (slice_reg_rdata[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

endmodule
