// Two scan chains, the second with the scan input of its middle flop taken from scan_in[1] instead of the first flop

module broken_chain (core_clk, scan_en, scan_mode, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0, a1, a2, b0, b1, b2;

  SDFHx1_ASAP7_75t_R a_first (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R a_middle (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_R a_last (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(a1), .QN(a2));
  DLLx1_ASAP7_75t_R a_lockup (.CLK(core_clk), .D(a2), .Q(scan_out[0]));

  SDFHx1_ASAP7_75t_R b_first (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R b_middle (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b1));
  SDFHx1_ASAP7_75t_R b_last (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(b1), .QN(b2));
  DLLx1_ASAP7_75t_R b_lockup (.CLK(core_clk), .D(b2), .Q(scan_out[1]));
endmodule
