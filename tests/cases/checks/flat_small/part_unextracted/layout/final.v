// One register between an input and an output

module flat_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;

  BUFx2_ASAP7_75t_R u_in (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_R r_first (.CLK(clk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_R u_out (.A(n2), .Y(q));
endmodule
