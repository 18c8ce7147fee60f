// Top control block

module hge_control
  import hge_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst,
  input  logic                               fabric_clk,
  input  logic                               fabric_rst_n,
  input  logic                               tck,
  input  logic                               trst_n,
  input  logic                               tms,
  input  logic                               tdi,
  input  logic                               scan_mode,
  input  logic                               scan_en,

  input  logic                               ahb_hsel,
  input  logic [11:0]                        ahb_haddr,
  input  logic [1:0]                         ahb_htrans,
  input  logic                               ahb_hwrite,
  input  logic [2:0]                         ahb_hsize,
  input  logic [31:0]                        ahb_hwdata,
  input  logic                               ahb_hready,
  output logic                               ahb_hreadyout,
  output logic                               ahb_hresp,
  output logic [31:0]                        ahb_hrdata,
  output logic                               tdo,

  output logic                               cfg_drain_req,
  input  logic                               cfg_drained,
  output logic [NUM_LEVELS*SCALE_W-1:0]      level_scale,
  output logic [NUM_LEVELS-1:0]              level_dense,
  output logic [NUM_LEVELS*HASH_LOG_W-1:0]   level_hash_log,

  output logic                               mbist_start,
  input  logic                               mbist_running,
  input  logic                               mbist_done,
  input  logic [MBIST_MACROS-1:0]            mbist_fail,
  output logic                               scan_ram_bypass
);

  logic fabric_rst;
  logic request;
  logic [4:0] request_select;
  logic request_write;
  logic [8:0] request_wdata;
  logic acknowledge;
  logic [31:0] core_rdata;
  logic core_ready;
  logic start_request;
  logic start_sync;
  logic start_seen;

  // Synchronize the fabric reset
  hge_reset_sync u_fabric_reset_sync (
    .clk      (fabric_clk),
    .rst_n_in (fabric_rst_n),
    .scan_mode(scan_mode),
    .rst      (fabric_rst)
  );

  // AHB-Lite slave on fabric_clk
  hge_ahb_slave u_ahb (
    .clk           (fabric_clk),
    .rst           (fabric_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .request       (request),
    .request_select(request_select),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .core_rdata    (core_rdata),
    .core_ready    (core_ready)
  );

  // Configuration and status registers on core_clk
  hge_cfg_regs u_cfg (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .request       (request),
    .request_select(request_select),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .core_rdata    (core_rdata),
    .core_ready    (core_ready),
    .cfg_drain_req (cfg_drain_req),
    .cfg_drained   (cfg_drained),
    .level_scale   (level_scale),
    .level_dense   (level_dense),
    .level_hash_log(level_hash_log),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // TAP on tck
  hge_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .mbist_running  (mbist_running),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .start_request  (start_request),
    .scan_ram_bypass(scan_ram_bypass)
  );

  // Bring the MBIST start to core_clk. Reset both flops high, so that a start request that tck leaves
  // standing through a core reset is not taken again when the reset ends.
  hge_sync #(
    .RESET_VALUE(1'b1)
  ) u_start_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d  (start_request),
    .q  (start_sync)
  );

  // Turn the rising edge into a one-cycle pulse
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      start_seen <= 1'b1;
      mbist_start <= 1'b0;
    end else begin
      start_seen <= start_sync;
      mbist_start <= start_sync && !start_seen;
    end
  end

endmodule
