// ----------------------------------------------------------------------------
// rob_slice_regs.sv  slice register decode, counters and read data
// ----------------------------------------------------------------------------

module rob_slice_regs #(
  parameter int CTX_PER_SLICE = rob_pkg::CTX_PER_SLICE
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // register bus
  input  logic                            reg_req,
  input  logic                            reg_write,
  input  logic [11:0]                     reg_addr,
  input  logic [31:0]                     reg_wdata,
  output logic                            reg_ack,
  output logic                            reg_err,
  output logic [31:0]                     reg_rdata,

  // context writes
  output logic [CTX_PER_SLICE-1:0]        ctrl_write,
  output logic [CTX_PER_SLICE-1:0]        group_write,
  output logic [CTX_PER_SLICE-1:0]        start_write,
  output logic [CTX_PER_SLICE-1:0]        base_low_write,
  output logic [CTX_PER_SLICE-1:0]        base_high_write,
  output logic [31:0]                     write_data,

  // context state
  input  logic [CTX_PER_SLICE-1:0]        enabled,
  input  logic [CTX_PER_SLICE-1:0][15:0]  group,
  input  logic [CTX_PER_SLICE-1:0][23:0]  start,
  input  logic [CTX_PER_SLICE-1:0][63:0]  base,
  input  logic [CTX_PER_SLICE-1:0][23:0]  head,
  input  logic [CTX_PER_SLICE-1:0][31:0]  released,

  // counter events
  input  logic                            count_accepted,
  input  logic                            count_duplicate,
  input  logic                            count_late,
  input  logic                            count_out_of_window,
  input  logic                            count_unbound,
  input  logic                            count_released,
  input  logic                            count_empty_grant
);

  localparam int W  = rob_pkg::LINES / CTX_PER_SLICE;
  localparam int LW = (W == 64) ? 6 : (W == 32) ? 5 : 4;
  localparam int CW = 8 - LW;

  // context register offsets
  localparam logic [3:0] CTRL      = 4'h0;
  localparam logic [3:0] GROUP     = 4'h1;
  localparam logic [3:0] START     = 4'h2;
  localparam logic [3:0] BASE_LO   = 4'h3;
  localparam logic [3:0] BASE_HI   = 4'h4;
  localparam logic [3:0] HEAD      = 4'h5;
  localparam logic [3:0] RELEASED  = 4'h6;

  localparam int          COUNTERS = 7;
  localparam logic [11:0] CONFIG   = 12'hF00;

  logic                        request;
  logic                        request_write;
  logic [11:0]                 request_addr;
  logic [31:0]                 request_data;
  logic [3:0]                  offset;
  logic [CW-1:0]               context_index;
  logic                        context_hit;
  logic                        counter_hit;
  logic                        config_hit;
  logic                        mapped;
  logic [CTX_PER_SLICE-1:0]    context_write;
  logic [63:0]                 base_selected;
  logic [31:0]                 context_value;
  logic [31:0]                 read_value;
  logic [COUNTERS-1:0]         count_event;
  logic [COUNTERS-1:0]         count_pending;
  logic [COUNTERS-1:0][31:0]   counter;

  // ------------------------------------------------------------------------
  // Request register
  // ------------------------------------------------------------------------

  // The bus is registered at the slice edge, so every access takes two cycles
  // from reg_req to reg_ack and a write acts at the edge that raises reg_ack.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= reg_write;
    request_addr  <= reg_addr;
    request_data  <= reg_wdata;
  end

  // ------------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------------

  assign offset        = request_addr[3:0];
  assign context_index = request_addr[4 +: CW];

  assign context_hit = request_addr[11:8] == 4'h0 && (request_addr[7:4] >> CW) == 4'h0 && offset <= RELEASED;
  assign counter_hit = request_addr[11:8] == 4'h1 && request_addr[7:4] == 4'h0 && offset < 4'(COUNTERS);
  assign config_hit  = request_addr == CONFIG;
  assign mapped      = context_hit || counter_hit || config_hit;

  assign context_write   = {CTX_PER_SLICE{request && request_write && context_hit}} & (CTX_PER_SLICE'(1) << context_index);
  assign ctrl_write      = {CTX_PER_SLICE{offset == CTRL}} & context_write;
  assign group_write     = {CTX_PER_SLICE{offset == GROUP}} & context_write;
  assign start_write     = {CTX_PER_SLICE{offset == START}} & context_write;
  assign base_low_write  = {CTX_PER_SLICE{offset == BASE_LO}} & context_write;
  assign base_high_write = {CTX_PER_SLICE{offset == BASE_HI}} & context_write;
  assign write_data      = request_data;

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------

  assign base_selected = base[context_index];

  always_comb begin
    case (offset)
      CTRL:     context_value = {31'd0, enabled[context_index]};
      GROUP:    context_value = {16'd0, group[context_index]};
      START:    context_value = {8'd0, start[context_index]};
      BASE_LO:  context_value = base_selected[31:0];
      BASE_HI:  context_value = base_selected[63:32];
      HEAD:     context_value = {8'd0, head[context_index]};
      default:  context_value = released[context_index];
    endcase
  end

  always_comb begin
    read_value = '0;
    if (context_hit) begin
      read_value = context_value;
    end
    if (counter_hit) begin
      read_value = counter[offset[2:0]];
    end
    if (config_hit) begin
      read_value = {16'd0, 8'(CTX_PER_SLICE), 8'(W)};
    end
  end

  // rdata stays zero outside the acknowledge of a mapped read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= request;
      reg_err   <= request && !mapped;
      reg_rdata <= (request && !request_write) ? read_value : '0;
    end
  end

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------

  assign count_event = {count_empty_grant, count_released, count_unbound, count_out_of_window, count_late, count_duplicate, count_accepted};

  // Events are registered before they count, which keeps the incrementers off
  // the end of the window test. A counter lags its event by one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_pending <= '0;
      counter       <= '0;
    end else begin
      count_pending <= count_event;
      for (int i = 0; i < COUNTERS; i++) begin
        if (count_pending[i]) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

endmodule
