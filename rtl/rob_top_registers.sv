// ----------------------------------------------------------------------------
// rob_top_registers.sv  top register file and host line counter
// ----------------------------------------------------------------------------

module rob_top_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write,
  input  logic [2:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  input  logic        host_accept,
  input  logic [31:0] beat0_drops,
  input  logic [31:0] beat1_drops,
  input  logic        drain
);

  localparam logic [2:0] ADDR_ID          = 3'd0;
  localparam logic [2:0] ADDR_SCRATCH     = 3'd1;
  localparam logic [2:0] ADDR_BEAT0_DROPS = 3'd2;
  localparam logic [2:0] ADDR_BEAT1_DROPS = 3'd3;
  localparam logic [2:0] ADDR_DRAIN       = 3'd4;
  localparam logic [2:0] ADDR_HOST_LINES  = 3'd5;

  logic [31:0] scratch_q;
  logic [31:0] host_lines_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_q <= 32'd0;
    end else if (write && addr == ADDR_SCRATCH) begin
      scratch_q <= wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_lines_q <= 32'd0;
    end else if (host_accept) begin
      host_lines_q <= host_lines_q + 32'd1;
    end
  end

  // read multiplexer
  always_comb begin
    case (addr)
      ADDR_ID:          rdata = rob_pkg::BLOCK_ID;
      ADDR_SCRATCH:     rdata = scratch_q;
      ADDR_BEAT0_DROPS: rdata = beat0_drops;
      ADDR_BEAT1_DROPS: rdata = beat1_drops;
      ADDR_DRAIN:       rdata = {31'd0, drain};
      ADDR_HOST_LINES:  rdata = host_lines_q;
      default:          rdata = 32'd0;
    endcase
  end

endmodule
