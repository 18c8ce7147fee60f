// hge_top ports with tdo from a register that no reset clears, so that it stays unknown

module hge_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [15:0]  smp_x,
  input  logic [15:0]  smp_y,
  input  logic [15:0]  smp_z,
  input  logic [15:0]  smp_tag,
  output logic         feat_valid,
  input  logic         feat_ready,
  output logic [511:0] feat_data,
  output logic [15:0]  feat_tag,
  input  logic         tbl_valid,
  output logic         tbl_ready,
  input  logic [11:0]  tbl_addr,
  input  logic [127:0] tbl_data,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [75:0]  scan_in,
  output logic [75:0]  scan_out
);

  always_ff @(posedge core_clk) begin
    smp_ready <= core_rst_n;
    feat_valid <= 1'b0;
    tbl_ready <= core_rst_n;
  end

  always_ff @(posedge fabric_clk) begin
    ahb_hreadyout <= 1'b1;
    ahb_hresp <= 1'b0;
  end

  always_ff @(negedge tck) begin
    tdo <= tdo ^ tdi;
  end

  assign feat_data = '0;
  assign feat_tag = '0;
  assign ahb_hrdata = '0;
  assign scan_out = '0;

endmodule
