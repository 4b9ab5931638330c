// Two part copies on one buffered clock net

module flat_small (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire clk_tree;
  wire a0;
  wire a1;
  wire b0;
  wire b1;
  wire c0;

  BUFx2_ASAP7_75t_R u_clock (.A(clk), .Y(clk_tree));
  DFFHQNx1_ASAP7_75t_R r_launch (.CLK(clk_tree), .D(din), .QN(a0));
  BUFx2_ASAP7_75t_R u_drive (.A(a0), .Y(a1));
  flat_part u_slice0 (.clk(clk_tree), .d(a1), .q(b0));
  flat_part u_slice1 (.clk(clk_tree), .d(b0), .q(b1));
  DFFHQNx1_ASAP7_75t_R r_capture (.CLK(clk_tree), .D(b1), .QN(c0));
  INVx1_ASAP7_75t_R u_out (.A(c0), .Y(dout));
endmodule
