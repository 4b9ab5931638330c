// Scan chains with one flop whose scan enable is tied low

module scan_se_tied (core_clk, scan_en, data_in, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire tie_low;
  wire c0_in;
  wire c0_0;
  wire c0_1;
  wire c0_2;
  wire c0_3;
  wire c1_in;
  wire c1_0;
  wire c1_1;
  wire c1_2;
  wire c1_3;

  TIELOx1_ASAP7_75t_L u_tie (.L(tie_low));

  // chain 0, four flops
  BUFx2_ASAP7_75t_R u_in0 (.A(scan_in[0]), .Y(c0_in));
  SDFHx1_ASAP7_75t_L u_c0_0 (.CLK(core_clk), .D(data_in),
    .SE(scan_en), .SI(c0_in), .QN(c0_0));
  SDFHx1_ASAP7_75t_L u_c0_1 (.CLK(core_clk), .D(data_in),
    .SE(scan_en), .SI(c0_0), .QN(c0_1));
  SDFHx1_ASAP7_75t_L u_c0_2 (.CLK(core_clk), .D(data_in),
    .SE(scan_en), .SI(c0_1), .QN(c0_2));
  SDFHx1_ASAP7_75t_L u_c0_3 (.CLK(core_clk), .D(data_in),
    .SE(scan_en), .SI(c0_2), .QN(c0_3));
  BUFx2_ASAP7_75t_R u_out0 (.A(c0_3), .Y(scan_out[0]));

  // chain 1, four flops
  BUFx2_ASAP7_75t_R u_in1 (.A(scan_in[1]), .Y(c1_in));
  SDFHx1_ASAP7_75t_L u_c1_0 (.CLK(core_clk), .D(data_in),
    .SE(scan_en), .SI(c1_in), .QN(c1_0));
  SDFHx1_ASAP7_75t_L u_c1_1 (.CLK(core_clk), .D(data_in),
    .SE(scan_en), .SI(c1_0), .QN(c1_1));
  SDFHx1_ASAP7_75t_L u_c1_2 (.CLK(core_clk), .D(data_in),
    .SE(tie_low), .SI(c1_1), .QN(c1_2));
  SDFHx1_ASAP7_75t_L u_c1_3 (.CLK(core_clk), .D(data_in),
    .SE(scan_en), .SI(c1_2), .QN(c1_3));
  INVx1_ASAP7_75t_SL u_out1 (.A(c1_3), .Y(scan_out[1]));
endmodule
