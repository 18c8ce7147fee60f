// Timing exception assertions in the large slice

// The slice has no reset exception, because its core_rst comes registered from the top's synchronizer.
bind hge_slice_large hge_tb_exceptions #(
  .CHAINS(hge_pkg::SLICE_CHAINS),
  .RESETS(1'b0),
  .BYPASS(1'b1)
) exceptions (
  .core_clk       (core_clk),
  .fabric_clk     (1'b0),
  .core_rst_n     (1'b1),
  .fabric_rst_n   (1'b1),
  .scan_en        (scan_en),
  .scan_mode      (scan_mode),
  .scan_in        (scan_in),
  .scan_out       (scan_out),
  .core_rst       (core_rst),
  .smp_valid      (smp_valid),
  .res_valid      (res_valid),
  .scan_ram_bypass(scan_ram_bypass)
);
