// ----------------------------------------------------------------------------
// good_netlist.v  netlist with released SRAMs only, for the positive case
// ----------------------------------------------------------------------------

module rob_slice (clk);
  input clk;

  fakeram7_64x256 u_bank (.clk(clk));
  fakeram7_256x32 u_meta (.clk(clk));
endmodule
