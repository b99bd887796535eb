// ----------------------------------------------------------------------------
// rob_slice_egress.sv  release read stage and egress register
// ----------------------------------------------------------------------------

module rob_slice_egress (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          release_fire,
  input  logic [63:0]   release_address,
  input  logic [511:0]  read_data,
  input  logic [16:0]   read_meta,

  output logic          eg_valid,
  output logic [511:0]  eg_data,
  output logic [63:0]   eg_addr,
  output logic [31:0]   eg_meta
);

  logic         read_valid;
  logic [63:0]  read_address;
  logic [16:0]  meta;

  // address follows the read through the macro cycle
  always_ff @(posedge clk) begin
    read_address <= release_address;
  end

  // Egress outputs are zero while eg_valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      eg_valid   <= 1'b0;
      eg_data    <= '0;
      eg_addr    <= '0;
      meta       <= '0;
    end else begin
      read_valid <= release_fire;
      eg_valid   <= read_valid;
      eg_data    <= read_valid ? read_data : '0;
      eg_addr    <= read_valid ? read_address : '0;
      meta       <= read_valid ? read_meta : '0;
    end
  end

  assign eg_meta = {15'd0, meta};

endmodule
