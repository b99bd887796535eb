// ----------------------------------------------------------------------------
// rob_ring_node.sv  register ring node, ring clock side
// ----------------------------------------------------------------------------

module rob_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_frame,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_frame,

  // crossing to the core side
  output logic        cross_req,
  output logic        cross_write,
  output logic [15:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [1:0]  cross_status,
  input  logic [31:0] cross_rdata
);

  localparam logic [1:0] KIND_READ     = 2'b01;
  localparam logic [1:0] KIND_WRITE    = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;
  localparam logic [1:0] STATUS_BUSY   = 2'b10;

  logic        access_q;
  logic        req_q;
  logic        drop_q;
  logic        write_q;
  logic [5:0]  tag_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        resp_valid_q;
  logic [1:0]  resp_status_q;
  logic [31:0] resp_data_q;
  logic        out_valid_q;
  logic [63:0] out_frame_q;

  logic        ack_sync;
  logic [1:0]  in_kind;
  logic [5:0]  in_node;
  logic [5:0]  in_tag;
  logic [15:0] in_addr;
  logic        for_node;
  logic        busy;
  logic        take;
  logic        capture;
  logic        refuse;
  logic        send_resp;

  // crossing synchronizers
  rob_sync2 u_ack_sync (
    .clk (ring_clk),
    .d   (cross_ack),
    .q   (ack_sync)
  );

  // frame decode
  assign in_kind  = ring_in_frame[63:62];
  assign in_node  = ring_in_frame[61:56];
  assign in_tag   = ring_in_frame[53:48];
  assign in_addr  = ring_in_frame[47:32];
  assign for_node = ring_in_valid & (in_kind == KIND_READ || in_kind == KIND_WRITE) & (in_node == rob_pkg::RING_NODE_ID);

  // busy until the response is sent and the acknowledge has fallen; the
  // core side alone answers an access made during core reset
  assign busy          = access_q | resp_valid_q | drop_q;
  assign take          = for_node & ~busy;
  assign refuse        = for_node & busy;
  assign send_resp     = ~ring_in_valid & resp_valid_q;
  assign capture       = req_q & ack_sync;

  // access state
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      access_q     <= 1'b0;
      drop_q       <= 1'b0;
      resp_valid_q <= 1'b0;
    end else begin
      if (take) begin
        access_q <= 1'b1;
      end else if (capture) begin
        access_q <= 1'b0;
      end
      if (capture) begin
        drop_q <= 1'b1;
      end else if (!ack_sync) begin
        drop_q <= 1'b0;
      end
      if (capture) begin
        resp_valid_q <= 1'b1;
      end else if (send_resp) begin
        resp_valid_q <= 1'b0;
      end
    end
  end

  // After a ring reset the core side may still hold the acknowledge of the
  // lost access. The request is raised only once that acknowledge has fallen.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req_q <= 1'b0;
    end else if (capture) begin
      req_q <= 1'b0;
    end else if ((take || access_q) && !ack_sync) begin
      req_q <= 1'b1;
    end
  end

  // request fields, held while the request is up
  always_ff @(posedge ring_clk) begin
    if (take) begin
      write_q <= in_kind == KIND_WRITE;
      tag_q   <= in_tag;
      addr_q  <= in_addr;
      wdata_q <= ring_in_frame[31:0];
    end
  end

  // response fields, taken only with the acknowledge
  always_ff @(posedge ring_clk) begin
    if (capture) begin
      resp_status_q <= cross_status;
      resp_data_q   <= cross_rdata;
    end
  end

  // output slot
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= (ring_in_valid & ~take) | send_resp;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (refuse) begin
      out_frame_q <= {KIND_RESPONSE, rob_pkg::RING_NODE_ID, STATUS_BUSY, in_tag, in_addr, 32'd0};
    end else if (send_resp) begin
      out_frame_q <= {KIND_RESPONSE, rob_pkg::RING_NODE_ID, resp_status_q, tag_q, addr_q, resp_data_q};
    end else begin
      out_frame_q <= ring_in_frame;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_frame = out_frame_q;
  assign cross_req      = req_q;
  assign cross_write    = write_q;
  assign cross_addr     = addr_q;
  assign cross_wdata    = wdata_q;

endmodule
