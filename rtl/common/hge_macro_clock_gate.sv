// Macro clock gate

module hge_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Size for the table macro's 25 fF clock pin, whose 227 ps slew limit at SS an ICGx1 misses
  ICGx3_ASAP7_75t_R icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
