// ----------------------------------------------------------------------------
// rob_ingress_arbiter.sv  ingress select, group hash and slice credits
// ----------------------------------------------------------------------------

module rob_ingress_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  // formed repair line
  input  logic        line_valid,
  input  logic [2:0]  line_slice,
  output logic        line_taken,

  // multicast skid head
  input  logic        mc_valid,
  input  logic [15:0] mc_group,
  output logic        mc_pop,

  // to broadcast stage 1
  output logic [7:0]  send_valid,
  output logic        send_repair,

  input  logic [7:0]  in_credit
);

  localparam logic [3:0] CREDITS = 4'(rob_pkg::FIFO_DEPTH);

  logic [7:0][3:0] credit_q;
  logic [7:0]      credit_ok;
  logic [2:0]      mc_slice;
  logic [2:0]      send_slice;
  logic            send_any;

  // credit available per slice
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_ok[s] = credit_q[s] != 4'd0;
    end
  end

  // repair line first, else multicast head
  assign mc_slice    = rob_pkg::slice_of(mc_group);
  assign line_taken  = line_valid & credit_ok[line_slice];
  assign mc_pop      = ~line_taken & mc_valid & credit_ok[mc_slice];
  assign send_any    = line_taken | mc_pop;
  assign send_repair = line_taken;
  assign send_slice  = line_taken ? line_slice : mc_slice;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      send_valid[s] = send_any & (send_slice == 3'(s));
    end
  end

  // credits, one per slice FIFO entry
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        credit_q[s] <= CREDITS;
      end else begin
        credit_q[s] <= credit_q[s] - {3'd0, send_valid[s]} + {3'd0, in_credit[s]};
      end
    end
  end

  // never more than the FIFO holds
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (rst_n) begin
        a_credit_range: assert (credit_q[s] <= CREDITS);
      end
    end
  end

endmodule
