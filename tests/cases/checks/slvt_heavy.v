// ----------------------------------------------------------------------------
// slvt_heavy.v  40% SLVT among logic cells; the taps and fill would hide it
// ----------------------------------------------------------------------------

module heavy (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf0 (.A(n2), .Y(y));
  BUFx2_ASAP7_75t_R u_buf1 ();
  BUFx2_ASAP7_75t_L u_buf2 ();
  TAPCELL_ASAP7_75t_R u_tap0 ();
  TAPCELL_ASAP7_75t_R u_tap1 ();
  TAPCELL_ASAP7_75t_R u_tap2 ();
  FILLERxp5_ASAP7_75t_R u_fill0 ();
  FILLERxp5_ASAP7_75t_R u_fill1 ();
  DECAPx2_ASAP7_75t_R u_decap0 ();
  DECAPx2_ASAP7_75t_R u_decap1 ();
endmodule
