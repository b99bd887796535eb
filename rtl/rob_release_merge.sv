// ----------------------------------------------------------------------------
// rob_release_merge.sv  AND-OR merge register of slice egress
// ----------------------------------------------------------------------------

module rob_release_merge #(
  parameter bit LINE_IN = 1'b1
) (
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
  //
  // The OR is formed in two halves by slice column (inputs 0 and 2 west,
  // 1 and 3 east), each a module that synthesis keeps, so that placement
  // can put each half beside its slices' egress pins. A line from a
  // previous merge joins the western half.
  logic [511:0] west_data;
  logic [63:0]  west_addr;
  logic [31:0]  west_meta;
  logic [511:0] east_data;
  logic [63:0]  east_addr;
  logic [31:0]  east_meta;

  generate
    if (LINE_IN) begin : g_line
      rob_release_half u_west (
        .up_data  (up_data),
        .up_addr  (up_addr),
        .up_meta  (up_meta),
        .eg_valid ({eg_valid[2], eg_valid[0]}),
        .eg_data  ({eg_data[2], eg_data[0]}),
        .eg_addr  ({eg_addr[2], eg_addr[0]}),
        .eg_meta  ({eg_meta[2], eg_meta[0]}),
        .out_data (west_data),
        .out_addr (west_addr),
        .out_meta (west_meta)
      );
    end else begin : g_no_line
      rob_release_pair u_west (
        .eg_valid ({eg_valid[2], eg_valid[0]}),
        .eg_data  ({eg_data[2], eg_data[0]}),
        .eg_addr  ({eg_addr[2], eg_addr[0]}),
        .eg_meta  ({eg_meta[2], eg_meta[0]}),
        .out_data (west_data),
        .out_addr (west_addr),
        .out_meta (west_meta)
      );
    end
  endgenerate

  rob_release_pair u_east (
    .eg_valid ({eg_valid[3], eg_valid[1]}),
    .eg_data  ({eg_data[3], eg_data[1]}),
    .eg_addr  ({eg_addr[3], eg_addr[1]}),
    .eg_meta  ({eg_meta[3], eg_meta[1]}),
    .out_data (east_data),
    .out_addr (east_addr),
    .out_meta (east_meta)
  );

  assign data_or = west_data | east_data;
  assign addr_or = west_addr | east_addr;
  assign meta_or = west_meta | east_meta;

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
