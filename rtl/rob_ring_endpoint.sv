// ----------------------------------------------------------------------------
// rob_ring_endpoint.sv  ring access, core side, and slice register bus
// ----------------------------------------------------------------------------

module rob_ring_endpoint (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            reset_active,

  // crossing from the ring node
  input  logic            cross_req,
  input  logic            cross_write,
  input  logic [15:0]     cross_addr,
  input  logic [31:0]     cross_wdata,
  output logic            cross_ack,
  output logic [1:0]      cross_status,
  output logic [31:0]     cross_rdata,

  // top registers
  output logic            local_write,
  input  logic [31:0]     local_rdata,

  // slice register bus
  output logic [7:0]      reg_req,
  output logic            reg_write,
  output logic [11:0]     reg_addr,
  output logic [31:0]     reg_wdata,
  input  logic [7:0]      reg_ack,
  input  logic [7:0]      reg_err,
  input  logic [7:0][31:0] reg_rdata,

  output logic            mark_event
);

  localparam logic [1:0] STATUS_OK     = 2'b00;
  localparam logic [1:0] STATUS_ERROR  = 2'b01;
  localparam logic [1:0] STATUS_DECODE = 2'b11;

  // kept out of core reset
  logic        ack_q;
  logic [1:0]  status_q;
  logic [31:0] rdata_q;

  // cleared by core reset
  logic        pending_q;
  logic        orphan_q;
  logic        disable_q;
  logic [7:0]  reg_req_q;
  logic        reg_write_q;
  logic [11:0] reg_addr_q;
  logic [31:0] reg_wdata_q;
  logic        back_ack_q;
  logic        back_err_q;
  logic [31:0] back_rdata_q;

  logic        req_sync;
  logic        open_req;
  logic        to_slice;
  logic        to_top;
  logic        start;
  logic        issue;
  logic        local_access;
  logic        unmapped;
  logic        slice_answer;
  logic        refuse;
  logic        answer;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;
  logic [31:0] back_rdata;

  rob_sync2 u_req_sync (
    .clk (core_clk),
    .d   (cross_req),
    .q   (req_sync)
  );

  // address decode
  assign to_slice = ~cross_addr[15];
  assign to_top   = (cross_addr[15:12] == 4'h8) & (cross_addr[11:3] == 9'd0) & (cross_addr[2:0] <= 3'd5);
  assign unmapped = ~to_slice & ~to_top;

  // A request is open from the synchronized rise until it is answered. While
  // core reset is in progress every open request is refused with ERROR.
  assign open_req      = req_sync & ~ack_q;
  assign refuse        = open_req & reset_active;
  assign start         = open_req & ~pending_q & ~reset_active;
  assign issue         = start & to_slice;
  assign local_access  = start & to_top;
  assign slice_answer  = open_req & pending_q & back_ack_q & ~orphan_q & ~reset_active;
  assign answer        = refuse | (start & ~to_slice) | slice_answer;

  always_comb begin
    if (refuse) begin
      answer_status = STATUS_ERROR;
    end else if ((start && unmapped) || (slice_answer && back_err_q)) begin
      answer_status = STATUS_DECODE;
    end else begin
      answer_status = STATUS_OK;
    end
  end

  always_comb begin
    if (refuse || cross_write || answer_status != STATUS_OK) begin
      answer_data = 32'd0;
    end else if (slice_answer) begin
      answer_data = back_rdata_q;
    end else begin
      answer_data = local_rdata;
    end
  end

  // acknowledge and response
  always_ff @(posedge core_clk) begin
    if (!req_sync) begin
      ack_q <= 1'b0;
    end else if (answer) begin
      ack_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (answer) begin
      status_q <= answer_status;
      rdata_q  <= answer_data;
    end
  end

  // A slice access whose request falls before the slice answers (a ring
  // reset) is left orphaned. Its late answer is dropped, and no new access
  // starts until it has arrived, because it would answer the wrong request.
  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      pending_q <= 1'b0;
      orphan_q  <= 1'b0;
    end else if (issue) begin
      pending_q <= 1'b1;
      orphan_q  <= 1'b0;
    end else if (pending_q && back_ack_q) begin
      pending_q <= 1'b0;
      orphan_q  <= 1'b0;
    end else if (pending_q && !req_sync) begin
      orphan_q  <= 1'b1;
    end
  end

  // slice register bus, out
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reg_req_q <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        reg_req_q[s] <= issue & (cross_addr[14:12] == 3'(s));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      reg_write_q <= cross_write;
      reg_addr_q  <= cross_addr[11:0];
      reg_wdata_q <= cross_wdata;
      disable_q   <= cross_write & (cross_addr[11:8] == 4'h0) & (cross_addr[3:0] == 4'h0) & ~cross_wdata[0];
    end
  end

  // slice register bus, back
  always_comb begin
    back_rdata = 32'd0;
    for (int s = 0; s < 8; s++) begin
      back_rdata = back_rdata | (reg_rdata[s] & {32{reg_ack[s]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      back_ack_q <= 1'b0;
    end else begin
      back_ack_q <= |reg_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    back_err_q   <= |(reg_ack & reg_err);
    back_rdata_q <= back_rdata;
  end

  // Every CTRL write with the enable bit clear counts as a disable, because
  // the top does not track context state. An orphaned one still counts.
  assign mark_event = pending_q & back_ack_q & ~back_err_q & disable_q;

  assign cross_ack      = ack_q;
  assign cross_status   = status_q;
  assign cross_rdata    = rdata_q;
  assign local_write    = local_access & cross_write;
  assign reg_req        = reg_req_q;
  assign reg_write      = reg_write_q;
  assign reg_addr       = reg_addr_q;
  assign reg_wdata      = reg_wdata_q;

endmodule
