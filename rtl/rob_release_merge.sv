// ----------------------------------------------------------------------------
// rob_release_merge.sv  AND-OR merge register of slice egress
// ----------------------------------------------------------------------------

module rob_release_merge (
  input  logic              clk,
  input  logic              rst_n,

  // line from the previous merge register, zero when idle
  input  logic              up_valid,
  input  logic [511:0]      up_data,
  input  logic [63:0]       up_addr,
  input  logic [31:0]       up_meta,

  // egress registers of four slices
  input  logic [3:0]        eg_valid,
  input  logic [3:0][511:0] eg_data,
  input  logic [3:0][63:0]  eg_addr,
  input  logic [3:0][31:0]  eg_meta,

  output logic              out_valid,
  output logic [511:0]      out_data,
  output logic [63:0]       out_addr,
  output logic [31:0]       out_meta
);

  logic         valid_q;
  logic [511:0] data_q;
  logic [63:0]  addr_q;
  logic [31:0]  meta_q;

  logic [511:0] data_or;
  logic [63:0]  addr_or;
  logic [31:0]  meta_or;

  // Slices drive zero egress data while eg_valid is low, and the data is
  // ORed as it comes. Address and metadata carry no such rule and are gated.
  always_comb begin
    data_or = up_data;
    addr_or = up_addr;
    meta_or = up_meta;
    for (int s = 0; s < 4; s++) begin
      data_or = data_or | eg_data[s];
      addr_or = addr_or | (eg_addr[s] & {64{eg_valid[s]}});
      meta_or = meta_or | (eg_meta[s] & {32{eg_valid[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= up_valid | (|eg_valid);
    end
  end

  always_ff @(posedge clk) begin
    data_q <= data_or;
    addr_q <= addr_or;
    meta_q <= meta_or;
  end

  assign out_valid = valid_q;
  assign out_data  = data_q;
  assign out_addr  = addr_q;
  assign out_meta  = meta_q;

  // at most one line enters per cycle
  logic [4:0] sources;

  assign sources = {up_valid, eg_valid};

  // Checks start once reset has been low for four cycles in a row. Gate-level
  // runs begin from a random state, and the reset pipeline ahead of this
  // module holds random values for up to three cycles.
  logic [2:0] reset_run = 3'd0;
  logic       checking  = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_run <= 3'd0;
    end else if (reset_run != 3'd4) begin
      reset_run <= reset_run + 3'd1;
    end
    if (reset_run == 3'd4) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      a_one_source: assert ((sources & (sources - 5'd1)) == 5'd0);
    end
  end

endmodule
