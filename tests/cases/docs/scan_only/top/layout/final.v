// Top with four two-chain slices and one chain of its own, for the failure cases of the table scripts
module hge_top (core_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input [8:0] scan_in;
  output [8:0] scan_out;
  wire a_q;
  wire b_q;
  wire l8;
  hge_slice u_slice0 (.core_clk(core_clk), .scan_en(scan_en), .scan_in({scan_in[1], scan_in[0]}),
    .scan_out({scan_out[1], scan_out[0]}));
  hge_slice u_slice1 (.core_clk(core_clk), .scan_en(scan_en), .scan_in({scan_in[3], scan_in[2]}),
    .scan_out({scan_out[3], scan_out[2]}));
  hge_slice u_slice2 (.core_clk(core_clk), .scan_en(scan_en), .scan_in({scan_in[5], scan_in[4]}),
    .scan_out({scan_out[5], scan_out[4]}));
  hge_slice u_slice3 (.core_clk(core_clk), .scan_en(scan_en), .scan_in({scan_in[7], scan_in[6]}),
    .scan_out({scan_out[7], scan_out[6]}));
  SDFHx1_ASAP7_75t_R a (.CLK(core_clk), .D(b_q), .SE(scan_en), .SI(scan_in[8]), .QN(a_q));
  SDFHx1_ASAP7_75t_R b (.CLK(core_clk), .D(a_q), .SE(scan_en), .SI(a_q), .QN(b_q));
  DLLx1_ASAP7_75t_R scan_lockup_8_0 (.CLK(core_clk), .D(b_q), .Q(l8));
  BUFx2_ASAP7_75t_R out8 (.A(l8), .Y(scan_out[8]));
endmodule
