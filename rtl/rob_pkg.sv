// ----------------------------------------------------------------------------
// rob_pkg.sv  shared constants, header fields and slice hash
// ----------------------------------------------------------------------------

package rob_pkg;

  // sizing
  parameter int CTX_PER_SLICE = 4;
  parameter int SLICES        = 8;
  parameter int LINES         = 256;
  parameter int LINE_BITS     = 512;
  parameter int HDR_BITS      = 64;
  parameter int META_BITS     = 32;
  parameter int ADDR_BITS     = 64;
  parameter int FIFO_DEPTH    = 8;
  parameter int HOST_SLOTS    = 9;

  // segment header fields
  parameter int HDR_GROUP_LSB = 48;
  parameter int HDR_SEQ_LSB   = 24;
  parameter int HDR_META_LSB  = 7;
  parameter int HDR_META_MSB  = 23;

  // register ring
  parameter logic [5:0]  RING_NODE_ID = 6'h05;
  parameter logic [31:0] BLOCK_ID     = 32'h524F_4201;

  function automatic logic [15:0] hdr_group(input logic [63:0] hdr);
    return hdr[63:48];
  endfunction

  function automatic logic [23:0] hdr_seq(input logic [63:0] hdr);
    return hdr[47:24];
  endfunction

  // metadata word: path, last, err and len, zero above
  function automatic logic [31:0] hdr_meta(input logic [63:0] hdr);
    return {15'b0, hdr[23:7]};
  endfunction

  // XOR fold of the group to a slice number
  function automatic logic [2:0] slice_of(input logic [15:0] group);
    return group[2:0] ^ group[5:3] ^ group[8:6] ^ group[11:9] ^ group[14:12] ^ {2'b00, group[15]};
  endfunction

endpackage
