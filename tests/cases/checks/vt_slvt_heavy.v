// Netlist with 3 of 8 logic cells in SLVT

module vt_slvt_heavy (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv0 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf0 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inv1 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L u_inv2 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_R u_buf1 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_R u_inv3 (.A(n6), .Y(n7));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n7), .QN(y));

  // physical cells, which the check leaves out
  TAPCELL_ASAP7_75t_L u_tap0 ();
  TAPCELL_ASAP7_75t_L u_tap1 ();
  FILLERxp5_ASAP7_75t_R u_fill0 ();
  FILLER_ASAP7_75t_R u_fill1 ();
  DECAPx1_ASAP7_75t_R u_decap0 ();
  DECAPx2_ASAP7_75t_L u_decap1 ();
endmodule
