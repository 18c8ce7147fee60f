// Timing exception assertions in the large top

bind hge_top_large hge_tb_exceptions #(
  .CHAINS(hge_pkg::SCAN_CHAINS),
  .RESETS(1'b1),
  .BYPASS(1'b0)
) exceptions (
  .core_clk       (core_clk),
  .fabric_clk     (fabric_clk),
  .core_rst_n     (core_rst_n),
  .fabric_rst_n   (fabric_rst_n),
  .scan_en        (scan_en),
  .scan_mode      (scan_mode),
  .scan_in        (scan_in),
  .scan_out       (scan_out),
  .core_rst       (1'b0),
  .smp_valid      (1'b0),
  .res_valid      (1'b0),
  .scan_ram_bypass(1'b0)
);
