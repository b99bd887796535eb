// ----------------------------------------------------------------------------
// rob_ingress_stage.sv  broadcast stage register
// ----------------------------------------------------------------------------

module rob_ingress_stage #(
  parameter int VALIDS = 8
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [VALIDS-1:0] in_valid,
  input  logic [63:0]       in_hdr,
  input  logic [511:0]      in_data,

  output logic [VALIDS-1:0] out_valid,
  output logic [63:0]       out_hdr,
  output logic [511:0]      out_data
);

  logic [VALIDS-1:0] valid_q;
  logic [63:0]       hdr_q;
  logic [511:0]      data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= in_valid;
    end
  end

  // shared bus, loaded every cycle
  always_ff @(posedge clk) begin
    hdr_q  <= in_hdr;
    data_q <= in_data;
  end

  assign out_valid = valid_q;
  assign out_hdr   = hdr_q;
  assign out_data  = data_q;

endmodule
