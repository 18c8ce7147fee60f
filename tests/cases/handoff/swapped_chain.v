// Case: one chain stitched first, second, third, described as first, third, second

module swapped_chain (core_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire q0, q1, q2;

  SDFHx1_ASAP7_75t_R first (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R second (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R third (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q1), .QN(q2));
  DLLx1_ASAP7_75t_R lockup (.CLK(core_clk), .D(q2), .Q(scan_out[0]));
endmodule
