// ----------------------------------------------------------------------------
// rob_release_pair.sv  egress OR of one slice column
// ----------------------------------------------------------------------------

// Kept as a module of its own in synthesis, so that the OR of a column's two
// slices stays one gate beside their egress pins.
(* keep_hierarchy *)
module rob_release_pair (
  input  logic [1:0]        eg_valid,
  input  logic [1:0][511:0] eg_data,
  input  logic [1:0][63:0]  eg_addr,
  input  logic [1:0][31:0]  eg_meta,

  output logic [511:0]      out_data,
  output logic [63:0]       out_addr,
  output logic [31:0]       out_meta
);

  assign out_data = eg_data[0] | eg_data[1];
  assign out_addr = (eg_addr[0] & {64{eg_valid[0]}}) | (eg_addr[1] & {64{eg_valid[1]}});
  assign out_meta = (eg_meta[0] & {32{eg_valid[0]}}) | (eg_meta[1] & {32{eg_valid[1]}});

endmodule
