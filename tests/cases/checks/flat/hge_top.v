// Top stand-in: four slices in a row
module hge_top (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire link0;
  wire link1;
  wire link2;
  hge_slice u_slice0 (.core_clk(core_clk), .d(d), .q(link0));
  hge_slice u_slice1 (.core_clk(core_clk), .d(link0), .q(link1));
  hge_slice u_slice2 (.core_clk(core_clk), .d(link1), .q(link2));
  hge_slice u_slice3 (.core_clk(core_clk), .d(link2), .q(q));
endmodule
