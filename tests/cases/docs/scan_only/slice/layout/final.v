// Two-chain slice for the failure cases of the table scripts
module hge_slice (core_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q0;
  wire q1;
  wire l0;
  wire l1;
  SDFHx1_ASAP7_75t_R f0 (.CLK(core_clk), .D(q1), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  DLLx1_ASAP7_75t_R scan_lockup_0_0 (.CLK(core_clk), .D(q0), .Q(l0));
  BUFx2_ASAP7_75t_R out0 (.A(l0), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R f1 (.CLK(core_clk), .D(q0), .SE(scan_en), .SI(scan_in[1]), .QN(q1));
  DLLx1_ASAP7_75t_R scan_lockup_1_0 (.CLK(core_clk), .D(q1), .Q(l1));
  BUFx2_ASAP7_75t_R out1 (.A(l1), .Y(scan_out[1]));
endmodule
