// Slice stand-in: an input inverter, a flop and an output inverter, with the test controls that the slice's SDC holds
module hge_slice (core_clk, d, q, scan_en, scan_mode, scan_ram_bypass);
  input core_clk;
  input d;
  output q;
  input scan_en;
  input scan_mode;
  input scan_ram_bypass;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_R u_in (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(core_clk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_R u_out (.A(n2), .Y(q));
endmodule
