// Register file wrapper, 64 x 64

module hge_regfile_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        scan_ram_bypass,

  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,

  input  logic        bist_enable,
  input  logic        bist_write_enable,
  input  logic [5:0]  bist_write_address,
  input  logic [63:0] bist_write_data,
  input  logic        bist_read_enable,
  input  logic [5:0]  bist_read_address
);

  logic        ram_write_enable;
  logic [5:0]  ram_write_address;
  logic [63:0] ram_write_data;
  logic        ram_read_enable;
  logic [5:0]  ram_read_address;
  logic [63:0] ram_read_data;
  logic        write_clk;
  logic        read_clk;
  logic        bypass;
  logic        bypass_clk;
  logic [63:0] bypass_data;

  // Select BIST or functional access
  assign ram_write_enable = bist_enable ? bist_write_enable : write_enable;
  assign ram_write_address = bist_enable ? bist_write_address : write_address;
  assign ram_write_data = bist_enable ? bist_write_data : write_data;
  assign ram_read_enable = bist_enable ? bist_read_enable : read_enable;
  assign ram_read_address = bist_enable ? bist_read_address : read_address;

  // Clock each port only on a cycle that uses it, since the macro's clock power is drawn on every edge
  hge_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (ram_write_enable),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  hge_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (ram_read_enable),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  fakeregfile_64x64 u_ram (
    .rclk     (read_clk),
    .wclk     (write_clk),
    .ren_in   (ram_read_enable),
    .wen_in   (ram_write_enable),
    .raddr_in (ram_read_address),
    .waddr_in (ram_write_address),
    .wdata_in (ram_write_data),
    .wmask_in ({64{1'b1}}),
    .rdata_out(ram_read_data)
  );

  // Capture write data for the RAM bypass
  assign bypass = scan_mode && scan_ram_bypass;

  hge_clock_gate u_bypass_gate (
    .clk        (clk),
    .enable     (bypass),
    .test_enable(scan_en),
    .gated_clk  (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= ram_write_data;
  end

  assign read_data = bypass ? bypass_data : ram_read_data;

endmodule
