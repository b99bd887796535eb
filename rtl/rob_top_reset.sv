// ----------------------------------------------------------------------------
// rob_top_reset.sv  core reset pipeline and port enable
// ----------------------------------------------------------------------------

module rob_top_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic slice_rst_n,
  output logic logic_rst_n,
  output logic ports_open_next,
  output logic reset_active
);

  logic input_q;
  logic stage1_q;
  logic stage2_q;
  logic logic_q;

  // The pin feeds one register beside it. The ports and the top logic sit at
  // both ends of the die, further from the pin than its budget allows.
  always_ff @(posedge core_clk) begin
    input_q <= core_rst_n;
  end

  // stage 1 feeds the slices, stage 2 copies their own reset register
  always_ff @(posedge core_clk) begin
    stage1_q <= input_q;
    stage2_q <= stage1_q;
  end

  // The top logic is held in reset until the slices leave theirs. A credit
  // or request that a slice drives in its last cycle before reset is then
  // dropped at the top.
  always_ff @(posedge core_clk) begin
    logic_q <= input_q & stage1_q;
  end

  assign slice_rst_n     = stage1_q;
  assign logic_rst_n     = logic_q;
  assign ports_open_next = input_q & stage1_q;
  assign reset_active    = ~input_q | ~stage1_q | ~stage2_q;

endmodule
