// ----------------------------------------------------------------------------
// rob_ingress_arbiter.sv  ingress select, group hash and slice credits
// ----------------------------------------------------------------------------

module rob_ingress_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  // repair line: both beats present, and formed with equal headers
  input  logic        line_ready,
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
  logic            repair_turn;

  // credit available per slice
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_ok[s] = credit_q[s] != 4'd0;
    end
  end

  // Repair line first, else multicast head. The bus goes to the repair
  // stream before its 64-bit header compare resolves, which keeps the compare
  // off the select of the 576-bit stage-1 multiplexer. A stray second beat
  // costs the multicast stream that cycle.
  assign mc_slice    = rob_pkg::slice_of(mc_group);
  assign repair_turn = line_ready & credit_ok[line_slice];
  assign line_taken  = repair_turn & line_valid;
  assign mc_pop      = ~repair_turn & mc_valid & credit_ok[mc_slice];
  assign send_repair = repair_turn;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      send_valid[s] = (line_taken & (line_slice == 3'(s))) | (mc_pop & (mc_slice == 3'(s)));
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

  // never more than the FIFO holds
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (rst_n && checking) begin
        a_credit_range: assert (credit_q[s] <= CREDITS);
      end
    end
  end

endmodule
