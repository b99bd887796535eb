// ----------------------------------------------------------------------------
// slvt_unparsed.v  the good netlist with a behavioural line
// ----------------------------------------------------------------------------

module leaf (a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R u_buf (.A(n1), .Y(y));
endmodule

module good (a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;
  leaf u_leaf0 (.a(a), .y(n1));
  leaf u_leaf1 (.a(b), .y(n2));
  NAND2xp33_ASAP7_75t_R u_nand (.A(n1), .B(n2), .Y(y));
  INVx2_ASAP7_75t_L u_inv0 (.A(n1), .Y(z));
  always @(a) y = a;
  BUFx2_ASAP7_75t_R u_buf0 ();
  BUFx2_ASAP7_75t_R u_buf1 ();
  BUFx2_ASAP7_75t_R u_buf2 ();
  BUFx2_ASAP7_75t_SL u_fast ();
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeram7_256x32 u_ram ();
endmodule
