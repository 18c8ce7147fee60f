// Andermatt-HGE top

// Declare the name literally, because sign-off's mutant check finds the top by its module declaration.
`ifdef HGE_LARGE_TABLES
module hge_top_large
`else
module hge_top
`endif
  import hge_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    fabric_clk,
  input  logic                    fabric_rst_n,
  input  logic                    tck,
  input  logic                    trst_n,

  input  logic                    smp_valid,
  output logic                    smp_ready,
  input  logic [COORD_W-1:0]      smp_x,
  input  logic [COORD_W-1:0]      smp_y,
  input  logic [COORD_W-1:0]      smp_z,
  input  logic [TAG_W-1:0]        smp_tag,

  output logic                    feat_valid,
  input  logic                    feat_ready,
  output logic [VECTOR_W-1:0]     feat_data,
  output logic [TAG_W-1:0]        feat_tag,

  input  logic                    tbl_valid,
  output logic                    tbl_ready,
  input  logic [TBL_ADDR_W-1:0]   tbl_addr,
  input  logic [TBL_BEAT_W-1:0]   tbl_data,

  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata,

  input  logic                    tms,
  input  logic                    tdi,
  output logic                    tdo,

  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int MACROS = 2 * NUM_SLICES;
  localparam int LEVEL_CFG_W = LEVELS_PER_SLICE * SCALE_W;

  logic                                        core_rst_sync;
  logic                                        core_rst;
  logic                                        ready_rst;

  logic                                        cfg_drain_req;
  logic                                        cfg_drained;
  logic [NUM_LEVELS*SCALE_W-1:0]               level_scale;
  logic [NUM_LEVELS-1:0]                       level_dense;
  logic [NUM_LEVELS*HASH_LOG_W-1:0]            level_hash_log;
  logic                                        mbist_start;
  logic                                        mbist_running;
  logic                                        mbist_done;
  logic [MBIST_MACROS-1:0]                     mbist_fail;
  logic                                        scan_ram_bypass_tck;
  logic                                        scan_ram_bypass;

  logic                                        allocate;
  logic [SLOT_W-1:0]                           allocate_slot;
  logic [TAG_W-1:0]                            allocate_tag;
  logic                                        retire;
  logic                                        slots_in_use;
  logic                                        output_busy;
  logic                                        samples_in_flight;
  logic                                        table_idle;
  logic                                        datapath_idle;

  logic                                        smp_slice_valid;
  logic [SLOT_W-1:0]                           smp_slice_slot;
  logic [COORD_W-1:0]                          smp_slice_x;
  logic [COORD_W-1:0]                          smp_slice_y;
  logic [COORD_W-1:0]                          smp_slice_z;
  logic [NUM_SLICES-1:0]                       smp_credit;
  logic [NUM_SLICES-1:0]                       res_valid;
  logic [NUM_SLICES-1:0][SLOT_W-1:0]           res_slot;
  logic [NUM_SLICES-1:0][RESULT_W-1:0]         res_data;
  logic [NUM_SLICES-1:0]                       tbl_slice_valid;
  logic [SLICE_TBL_ADDR_W-1:0]                 tbl_slice_addr;
  logic [TBL_BEAT_W-1:0]                       tbl_slice_data;
  logic [NUM_SLICES-1:0][LEVEL_CFG_W-1:0]      cfg_scale;
  logic [NUM_SLICES-1:0][LEVELS_PER_SLICE-1:0] cfg_dense;
  logic [NUM_SLICES-1:0][LEVEL_CFG_W-1:0]      cfg_hash_log;

  logic                                        bist_launch;
  logic [NUM_SLICES-1:0]                       bist_done;
  logic [NUM_SLICES-1:0][NUM_BANKS-1:0]        bist_fail;
  logic                                        rob_bist_active;
  logic                                        rob_bist_write_enable;
  logic [SLOT_W-1:0]                           rob_bist_write_address;
  logic                                        rob_bist_write_bit;
  logic                                        rob_bist_read_enable;
  logic [SLOT_W-1:0]                           rob_bist_read_address;
  logic [MACROS-1:0][ROB_WORD_W-1:0]           rob_bist_read_data;
  logic                                        rob_bist_done;
  logic [MACROS-1:0]                           rob_bist_fail;

  // Core reset
  // Register the synchronized reset once more, so that it reaches the slices from a flop in the spine.
  hge_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst      (core_rst_sync)
  );

  always_ff @(posedge core_clk) begin
    core_rst <= core_rst_sync;
  end

  // The ready outputs fall with the synchronizer, an edge ahead of the logic behind the ports, and leave reset
  // with core_rst
  assign ready_rst = core_rst_sync || core_rst;

  // Configuration, AHB slave and TAP
  hge_control u_control (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .tdo            (tdo),
    .cfg_drain_req  (cfg_drain_req),
    .cfg_drained    (cfg_drained),
    .level_scale    (level_scale),
    .level_dense    (level_dense),
    .level_hash_log (level_hash_log),
    .mbist_start    (mbist_start),
    .mbist_running  (mbist_running),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .scan_ram_bypass(scan_ram_bypass_tck)
  );

  // Bring the RAM bypass onto core_clk
  // The TAP bit fans out to every RAM wrapper, so it crosses once here and the fanout is timed on core_clk.
  // The two flops are left off the chains and out of reset, so that they follow the TAP through shift and
  // capture.
  hge_sync u_bypass_sync (
    .clk(core_clk),
    .rst(1'b0),
    .d  (scan_ram_bypass_tck),
    .q  (scan_ram_bypass)
  );

  // Sample input and broadcast
  hge_sample_input u_input (
    .clk          (core_clk),
    .rst          (core_rst),
    .ready_rst    (ready_rst),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_x        (smp_x),
    .smp_y        (smp_y),
    .smp_z        (smp_z),
    .smp_tag      (smp_tag),
    .drain_request(cfg_drain_req),
    .drained      (cfg_drained),
    .bist_running (mbist_running),
    .allocate     (allocate),
    .allocate_slot(allocate_slot),
    .allocate_tag (allocate_tag),
    .retire       (retire),
    .slots_in_use (slots_in_use),
    .slice_valid  (smp_slice_valid),
    .slice_slot   (smp_slice_slot),
    .slice_x      (smp_slice_x),
    .slice_y      (smp_slice_y),
    .slice_z      (smp_slice_z),
    .slice_credit (smp_credit),
    .slice_result (res_valid)
  );

  assign samples_in_flight = allocate || slots_in_use || output_busy;

  // Table-load router
  hge_table_router u_router (
    .clk              (core_clk),
    .rst              (core_rst),
    .ready_rst        (ready_rst),
    .scan_en          (scan_en),
    .tbl_valid        (tbl_valid),
    .tbl_ready        (tbl_ready),
    .tbl_addr         (tbl_addr),
    .tbl_data         (tbl_data),
    .samples_in_flight(samples_in_flight),
    .bist_running     (mbist_running),
    .idle             (table_idle),
    .slice_valid      (tbl_slice_valid),
    .slice_addr       (tbl_slice_addr),
    .slice_data       (tbl_slice_data)
  );

  // Reorder buffer and feature output
  hge_reorder_buffer u_reorder (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_ram_bypass   (scan_ram_bypass),
    .allocate          (allocate),
    .allocate_slot     (allocate_slot),
    .allocate_tag      (allocate_tag),
    .retire            (retire),
    .output_busy       (output_busy),
    .result_valid      (res_valid),
    .result_slot       (res_slot),
    .result_data       (res_data),
    .bist_active       (rob_bist_active),
    .bist_write_enable (rob_bist_write_enable),
    .bist_write_address(rob_bist_write_address),
    .bist_write_bit    (rob_bist_write_bit),
    .bist_read_enable  (rob_bist_read_enable),
    .bist_read_address (rob_bist_read_address),
    .bist_read_data    (rob_bist_read_data),
    .feat_valid        (feat_valid),
    .feat_ready        (feat_ready),
    .feat_data         (feat_data),
    .feat_tag          (feat_tag)
  );

  // MBIST
  assign datapath_idle = !smp_ready && !samples_in_flight && table_idle;

  hge_mbist_control u_mbist (
    .clk          (core_clk),
    .rst          (core_rst),
    .start        (mbist_start),
    .datapath_idle(datapath_idle),
    .launch       (bist_launch),
    .slice_done   (bist_done),
    .slice_fail   (bist_fail),
    .engine_done  (rob_bist_done),
    .engine_fail  (rob_bist_fail),
    .running      (mbist_running),
    .done         (mbist_done),
    .fail         (mbist_fail)
  );

  hge_reorder_bist #(
    .MACROS(MACROS)
  ) u_reorder_bist (
    .clk          (core_clk),
    .rst          (core_rst),
    .start        (bist_launch),
    .active       (rob_bist_active),
    .write_enable (rob_bist_write_enable),
    .write_address(rob_bist_write_address),
    .write_bit    (rob_bist_write_bit),
    .read_enable  (rob_bist_read_enable),
    .read_address (rob_bist_read_address),
    .read_data    (rob_bist_read_data),
    .done         (rob_bist_done),
    .fail         (rob_bist_fail)
  );

  // Level configuration by slice
  // Slice s serves levels s, s+4, s+8 and s+12 as its local levels 0 to 3.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int k = 0; k < LEVELS_PER_SLICE; k++) begin
        cfg_scale[s][SCALE_W * k +: SCALE_W] = level_scale[SCALE_W * (NUM_SLICES * k + s) +: SCALE_W];
        cfg_dense[s][k] = level_dense[NUM_SLICES * k + s];
        cfg_hash_log[s][HASH_LOG_W * k +: HASH_LOG_W] = level_hash_log[HASH_LOG_W * (NUM_SLICES * k + s) +: HASH_LOG_W];
      end
    end
  end

  // Slices
  `HGE_SLICE u_slice0 (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .smp_valid      (smp_slice_valid),
    .smp_x          (smp_slice_x),
    .smp_y          (smp_slice_y),
    .smp_z          (smp_slice_z),
    .smp_slot       (smp_slice_slot),
    .smp_credit     (smp_credit[0]),
    .res_valid      (res_valid[0]),
    .res_slot       (res_slot[0]),
    .res_data       (res_data[0]),
    .tbl_valid      (tbl_slice_valid[0]),
    .tbl_addr       (tbl_slice_addr),
    .tbl_data       (tbl_slice_data),
    .cfg_scale      (cfg_scale[0]),
    .cfg_dense      (cfg_dense[0]),
    .cfg_hash_log   (cfg_hash_log[0]),
    .bist_start     (bist_launch),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_ram_bypass(scan_ram_bypass),
    .scan_in        (scan_in[0 +: SLICE_CHAINS]),
    .scan_out       (scan_out[0 +: SLICE_CHAINS])
  );

  `HGE_SLICE u_slice1 (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .smp_valid      (smp_slice_valid),
    .smp_x          (smp_slice_x),
    .smp_y          (smp_slice_y),
    .smp_z          (smp_slice_z),
    .smp_slot       (smp_slice_slot),
    .smp_credit     (smp_credit[1]),
    .res_valid      (res_valid[1]),
    .res_slot       (res_slot[1]),
    .res_data       (res_data[1]),
    .tbl_valid      (tbl_slice_valid[1]),
    .tbl_addr       (tbl_slice_addr),
    .tbl_data       (tbl_slice_data),
    .cfg_scale      (cfg_scale[1]),
    .cfg_dense      (cfg_dense[1]),
    .cfg_hash_log   (cfg_hash_log[1]),
    .bist_start     (bist_launch),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_ram_bypass(scan_ram_bypass),
    .scan_in        (scan_in[SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[SLICE_CHAINS +: SLICE_CHAINS])
  );

  `HGE_SLICE u_slice2 (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .smp_valid      (smp_slice_valid),
    .smp_x          (smp_slice_x),
    .smp_y          (smp_slice_y),
    .smp_z          (smp_slice_z),
    .smp_slot       (smp_slice_slot),
    .smp_credit     (smp_credit[2]),
    .res_valid      (res_valid[2]),
    .res_slot       (res_slot[2]),
    .res_data       (res_data[2]),
    .tbl_valid      (tbl_slice_valid[2]),
    .tbl_addr       (tbl_slice_addr),
    .tbl_data       (tbl_slice_data),
    .cfg_scale      (cfg_scale[2]),
    .cfg_dense      (cfg_dense[2]),
    .cfg_hash_log   (cfg_hash_log[2]),
    .bist_start     (bist_launch),
    .bist_done      (bist_done[2]),
    .bist_fail      (bist_fail[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_ram_bypass(scan_ram_bypass),
    .scan_in        (scan_in[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[2 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  `HGE_SLICE u_slice3 (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .smp_valid      (smp_slice_valid),
    .smp_x          (smp_slice_x),
    .smp_y          (smp_slice_y),
    .smp_z          (smp_slice_z),
    .smp_slot       (smp_slice_slot),
    .smp_credit     (smp_credit[3]),
    .res_valid      (res_valid[3]),
    .res_slot       (res_slot[3]),
    .res_data       (res_data[3]),
    .tbl_valid      (tbl_slice_valid[3]),
    .tbl_addr       (tbl_slice_addr),
    .tbl_data       (tbl_slice_data),
    .cfg_scale      (cfg_scale[3]),
    .cfg_dense      (cfg_dense[3]),
    .cfg_hash_log   (cfg_hash_log[3]),
    .bist_start     (bist_launch),
    .bist_done      (bist_done[3]),
    .bist_fail      (bist_fail[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_ram_bypass(scan_ram_bypass),
    .scan_in        (scan_in[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[3 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  // Top chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:NUM_SLICES*SLICE_CHAINS] = '0;

endmodule
