// Table SRAM wrapper

module `HGE_TABLE_SRAM
  import hge_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic                    scan_ram_bypass,
  input  logic                    ce,
  input  logic                    we,
  input  logic [TABLE_ADDR_W-1:0] addr,
  input  logic [TABLE_WORD_W-1:0] write_data,
  input  logic                    bist_enable,
  input  logic                    bist_ce,
  input  logic                    bist_we,
  input  logic [TABLE_ADDR_W-1:0] bist_addr,
  input  logic                    bist_background,
  output logic [TABLE_WORD_W-1:0] read_data
);

  logic                    macro_ce;
  logic                    macro_we;
  logic [TABLE_ADDR_W-1:0] macro_addr;
  logic [TABLE_WORD_W-1:0] macro_write_data;
  logic [TABLE_WORD_W-1:0] macro_read_data;
  logic                    macro_clk;
  logic                    bypass;
  logic                    bypass_clk;
  logic [TABLE_WORD_W-1:0] bypass_data;

  // select the BIST port
  assign macro_ce = bist_enable ? bist_ce : ce;
  assign macro_we = bist_enable ? bist_we : we;
  assign macro_addr = bist_enable ? bist_addr : addr;
  assign macro_write_data = bist_enable ? {TABLE_WORD_W{bist_background}} : write_data;

  // Clock the macro only in cycles that enable it, since its clock power is drawn on every edge
  // The tree builder drives the macro's clock pin from a buffer behind this gate.
  hge_clock_gate macro_gate (
    .clk        (clk),
    .enable     (macro_ce),
    .test_enable(scan_en),
    .gated_clk  (macro_clk)
  );

  `HGE_TABLE_RAM macro (
    .clk    (macro_clk),
    .ce_in  (macro_ce),
    .we_in  (macro_we),
    .addr_in(macro_addr),
    .wd_in  (macro_write_data),
    .rd_out (macro_read_data)
  );

  // capture the write port for the RAM bypass
  assign bypass = scan_mode & scan_ram_bypass;

  hge_clock_gate bypass_gate (
    .clk        (clk),
    .enable     (bypass),
    .test_enable(scan_en),
    .gated_clk  (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= macro_write_data;
  end

  // replace read data in bypass
  assign read_data = bypass ? bypass_data : macro_read_data;

endmodule
