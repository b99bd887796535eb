// ----------------------------------------------------------------------------
// rob_release_half.sv  egress OR of one slice column and a line
// ----------------------------------------------------------------------------

// Kept as a module of its own in synthesis, so that the line from the
// previous merge meets the column's two slices beside their egress pins and
// a single line runs on from there.
(* keep_hierarchy *)
module rob_release_half (
  input  logic [511:0]      up_data,
  input  logic [63:0]       up_addr,
  input  logic [31:0]       up_meta,

  input  logic [1:0]        eg_valid,
  input  logic [1:0][511:0] eg_data,
  input  logic [1:0][63:0]  eg_addr,
  input  logic [1:0][31:0]  eg_meta,

  output logic [511:0]      out_data,
  output logic [63:0]       out_addr,
  output logic [31:0]       out_meta
);

  assign out_data = up_data | eg_data[0] | eg_data[1];
  assign out_addr = up_addr | (eg_addr[0] & {64{eg_valid[0]}}) | (eg_addr[1] & {64{eg_valid[1]}});
  assign out_meta = up_meta | (eg_meta[0] & {32{eg_valid[0]}}) | (eg_meta[1] & {32{eg_valid[1]}});

endmodule
