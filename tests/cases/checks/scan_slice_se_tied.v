// Slice copies whose second chain has a flop with its scan enable tied low

module adf_slice (core_clk, scan_en, data_in, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire tie_low;
  wire c0_0;
  wire c1_0;

  TIELOx1_ASAP7_75t_L u_tie (.L(tie_low));

  // chain 0, two flops
  SDFHx1_ASAP7_75t_L u_c0_0 (.CLK(core_clk), .D(data_in),
    .SE(scan_en), .SI(scan_in[0]), .QN(c0_0));
  SDFHx1_ASAP7_75t_L u_c0_1 (.CLK(core_clk), .D(data_in),
    .SE(scan_en), .SI(c0_0), .QN(scan_out[0]));

  // chain 1, two flops, the second never shifts
  SDFHx1_ASAP7_75t_L u_c1_0 (.CLK(core_clk), .D(data_in),
    .SE(scan_en), .SI(scan_in[1]), .QN(c1_0));
  SDFHx1_ASAP7_75t_L u_c1_1 (.CLK(core_clk), .D(data_in),
    .SE(tie_low), .SI(c1_0), .QN(scan_out[1]));
endmodule

module scan_slice_se_tied (core_clk, scan_en, data_in, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input data_in;
  input [15:0] scan_in;
  output [15:0] scan_out;

  adf_slice u_slice0 (.core_clk(core_clk), .scan_en(scan_en), .data_in(data_in),
    .scan_in({scan_in[1], scan_in[0]}), .scan_out({scan_out[1], scan_out[0]}));
  adf_slice u_slice1 (.core_clk(core_clk), .scan_en(scan_en), .data_in(data_in),
    .scan_in({scan_in[3], scan_in[2]}), .scan_out({scan_out[3], scan_out[2]}));
  adf_slice u_slice2 (.core_clk(core_clk), .scan_en(scan_en), .data_in(data_in),
    .scan_in({scan_in[5], scan_in[4]}), .scan_out({scan_out[5], scan_out[4]}));
  adf_slice u_slice3 (.core_clk(core_clk), .scan_en(scan_en), .data_in(data_in),
    .scan_in({scan_in[7], scan_in[6]}), .scan_out({scan_out[7], scan_out[6]}));
  adf_slice u_slice4 (.core_clk(core_clk), .scan_en(scan_en), .data_in(data_in),
    .scan_in({scan_in[9], scan_in[8]}), .scan_out({scan_out[9], scan_out[8]}));
  adf_slice u_slice5 (.core_clk(core_clk), .scan_en(scan_en), .data_in(data_in),
    .scan_in({scan_in[11], scan_in[10]}), .scan_out({scan_out[11], scan_out[10]}));
  adf_slice u_slice6 (.core_clk(core_clk), .scan_en(scan_en), .data_in(data_in),
    .scan_in({scan_in[13], scan_in[12]}), .scan_out({scan_out[13], scan_out[12]}));
  adf_slice u_slice7 (.core_clk(core_clk), .scan_en(scan_en), .data_in(data_in),
    .scan_in({scan_in[15], scan_in[14]}), .scan_out({scan_out[15], scan_out[14]}));
endmodule
