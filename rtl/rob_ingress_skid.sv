// ----------------------------------------------------------------------------
// rob_ingress_skid.sv  two-entry ingress skid buffer
// ----------------------------------------------------------------------------

module rob_ingress_skid #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open_next,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             head_valid_q;
  logic [WIDTH-1:0] head_data_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_data_q;
  logic             ready_q;

  logic             accept;
  logic             head_free;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             head_clk;
  logic             spare_clk;

  assign accept    = in_valid & ready_q;
  assign head_free = ~head_valid_q | out_pop;

  // occupancy
  assign head_valid_next  = head_free ? (spare_valid_q | accept) : 1'b1;
  assign spare_valid_next = head_free ? 1'b0 : (spare_valid_q | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      head_valid_q  <= head_valid_next;
      spare_valid_q <= spare_valid_next;
    end
  end

  // Ready takes the port enable directly. It must fall at the first edge
  // that samples core reset, one cycle before the occupancy flops clear.
  always_ff @(posedge clk) begin
    ready_q <= open_next & ~spare_valid_next;
  end

  // head entry, loads whenever it is free
  rob_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_free),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= spare_valid_q ? spare_data_q : in_data;
  end

  // spare entry, loads while empty
  rob_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (~spare_valid_q),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data_q <= in_data;
  end

  assign in_ready  = ready_q;
  assign out_valid = head_valid_q;
  assign out_data  = head_data_q;

endmodule
