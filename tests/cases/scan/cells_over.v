// Three SLVT cells in eight, and two of them hold buffers that the repair step named hold0 and hold1

module cells_over (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n0, n1, n2, n3, n4, n5, n6;

  NAND2xp5_ASAP7_75t_R g0 (.A(a), .B(b), .Y(n0));
  INVx1_ASAP7_75t_R g1 (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_SL hold0 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL hold1 (.A(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_SL g2 (.A(n3), .B(a), .Y(n4));
  INVx1_ASAP7_75t_L g3 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_L g4 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(n6), .QN(y));
endmodule
