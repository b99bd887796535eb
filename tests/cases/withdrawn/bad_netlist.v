// ----------------------------------------------------------------------------
// bad_netlist.v  netlist naming a withdrawn SRAM, for the negative test
// ----------------------------------------------------------------------------

module rob_slice (clk);
  input clk;

  fakeram_256x128 u_old_bank (.clk(clk));
endmodule
