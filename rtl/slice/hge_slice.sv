// Hardened encoder slice

// Declare the name literally, because sign-off finds the hardened slice's model by its module declaration.
`ifdef HGE_LARGE_TABLES
module hge_slice_large
`else
module hge_slice
`endif
  import hge_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   core_rst,
  input  logic                                   smp_valid,
  input  logic [COORD_W-1:0]                     smp_x,
  input  logic [COORD_W-1:0]                     smp_y,
  input  logic [COORD_W-1:0]                     smp_z,
  input  logic [SLOT_W-1:0]                      smp_slot,
  output logic                                   smp_credit,
  output logic                                   res_valid,
  output logic [SLOT_W-1:0]                      res_slot,
  output logic [RESULT_W-1:0]                    res_data,
  input  logic                                   tbl_valid,
  input  logic [SLICE_TBL_ADDR_W-1:0]            tbl_addr,
  input  logic [TBL_BEAT_W-1:0]                  tbl_data,
  input  logic [LEVELS_PER_SLICE*SCALE_W-1:0]    cfg_scale,
  input  logic [LEVELS_PER_SLICE-1:0]            cfg_dense,
  input  logic [LEVELS_PER_SLICE*HASH_LOG_W-1:0] cfg_hash_log,
  input  logic                                   bist_start,
  output logic                                   bist_done,
  output logic [NUM_BANKS-1:0]                   bist_fail,
  input  logic                                   scan_en,
  input  logic                                   scan_mode,
  input  logic                                   scan_ram_bypass,
  input  logic [SLICE_CHAINS-1:0]                scan_in,
  output logic [SLICE_CHAINS-1:0]                scan_out
);

  logic                                   rst;

  logic                                   sample_valid;
  logic                                   sample_clk;
  logic [COORD_W-1:0]                     sample_x;
  logic [COORD_W-1:0]                     sample_y;
  logic [COORD_W-1:0]                     sample_z;
  logic [SLOT_W-1:0]                      sample_slot;

  logic                                   table_valid;
  logic                                   table_clk;
  logic [SLICE_TBL_ADDR_W-1:0]            table_addr;
  logic [TBL_BEAT_W-1:0]                  table_data;
  logic                                   write_clk;
  logic [TBL_BEAT_W-1:0]                  write_data;

  logic [LEVELS_PER_SLICE*SCALE_W-1:0]    level_scale;
  logic [LEVELS_PER_SLICE-1:0]            level_dense;
  logic [LEVELS_PER_SLICE*HASH_LOG_W-1:0] level_hash_log;

  logic                                   queue_valid;
  logic [1:0]                             queue_level;
  logic                                   queue_last;
  logic [COORD_W-1:0]                     queue_x;
  logic [COORD_W-1:0]                     queue_y;
  logic [COORD_W-1:0]                     queue_z;
  logic [SLOT_W-1:0]                      queue_slot;

  logic                                   scaler_enable;
  logic                                   scaled_valid;
  logic [1:0]                             scaled_level;
  logic                                   scaled_last;
  logic [SLOT_W-1:0]                      scaled_slot;
  logic [1:0]                             scaled_scale;
  logic                                   scaled_dense;
  logic [HASH_LOG_W-1:0]                  scaled_hash_log;
  logic [2:0][COORD_W-2:0]                scaled_corner;
  logic [2:0][7:0]                        scaled_fraction;

  logic                                     index_enable;
  logic                                     request_valid;
  logic                                     request_ready;
  logic [1:0]                               request_level;
  logic                                     request_last;
  logic [SLOT_W-1:0]                        request_slot;
  logic [2:0]                               request_parity;
  logic [2:0][7:0]                          request_fraction;
  logic [NUM_BANKS-1:0][5:0]                request_word;
  logic [NUM_BANKS-1:0][ENTRY_SELECT_W-1:0] request_entry;

  logic [NUM_BANKS-1:0]                     sram_ce;
  logic [NUM_BANKS-1:0]                     sram_we;
  logic [NUM_BANKS-1:0][TABLE_ADDR_W-1:0]   sram_addr;
  logic [NUM_BANKS-1:0][TABLE_WORD_W-1:0]   sram_read_data;
  logic [NUM_BANKS-1:0]                     lane_valid;
  logic [NUM_BANKS-1:0][ENTRY_SELECT_W-1:0] lane_entry;
  logic [NUM_BANKS-1:0]                     lane_id;
  logic                                     done_valid;
  logic                                     done_id;
  logic [1:0]                               done_level;
  logic                                     done_last;
  logic [SLOT_W-1:0]                        done_slot;
  logic [2:0]                               done_parity;
  logic [2:0][7:0]                          done_fraction;

  logic                                   level_valid;
  logic [1:0]                             level;
  logic                                   level_last;
  logic [SLOT_W-1:0]                      level_slot;
  logic [2:0][7:0]                        level_fraction;
  logic [1:0][1:0][7:0]                   corner_base;
  logic [1:0][1:0][8:0]                   corner_x_step;
  logic [1:0][1:0][8:0]                   corner_y_step;
  logic [1:0][1:0][9:0]                   corner_xy_step;

  logic                                   result_valid;
  logic [1:0]                             result_level;
  logic                                   result_last;
  logic [SLOT_W-1:0]                      result_slot;
  logic [2*FEAT_W-1:0]                    result_data;

  logic [NUM_BANKS-1:0]                   bist_enable;
  logic [NUM_BANKS-1:0]                   bist_ce;
  logic [NUM_BANKS-1:0]                   bist_we;
  logic [NUM_BANKS-1:0][TABLE_ADDR_W-1:0] bist_addr;
  logic [NUM_BANKS-1:0]                   bist_background;

  // register the reset once
  always_ff @(posedge core_clk) begin
    rst <= core_rst;
  end

  // capture samples at the pins
  always_ff @(posedge core_clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  hge_clock_gate sample_gate (
    .clk        (core_clk),
    .enable     (smp_valid),
    .test_enable(scan_en),
    .gated_clk  (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_x <= smp_x;
    sample_y <= smp_y;
    sample_z <= smp_z;
    sample_slot <= smp_slot;
  end

  // capture table beats at the pins
  always_ff @(posedge core_clk) begin
    if (rst) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= tbl_valid;
    end
  end

  hge_clock_gate table_gate (
    .clk        (core_clk),
    .enable     (tbl_valid),
    .test_enable(scan_en),
    .gated_clk  (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_addr <= tbl_addr;
    table_data <= tbl_data;
  end

  // hold the beat for the SRAM write
  // A beat reaches the SRAM write two edges after its pin register, ahead of the first read of a
  // sample captured in the same cycle, which comes six edges after its own.
  hge_clock_gate write_gate (
    .clk        (core_clk),
    .enable     (table_valid),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= table_data;
  end

  // capture the level configuration
  always_ff @(posedge core_clk) begin
    level_scale <= cfg_scale;
    level_dense <= cfg_dense;
    level_hash_log <= cfg_hash_log;
  end

  hge_slice_queue queue (
    .clk        (core_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (sample_valid),
    .push_x     (sample_x),
    .push_y     (sample_y),
    .push_z     (sample_z),
    .push_slot  (sample_slot),
    .level_take (scaler_enable),
    .level_valid(queue_valid),
    .level      (queue_level),
    .level_last (queue_last),
    .level_x    (queue_x),
    .level_y    (queue_y),
    .level_z    (queue_z),
    .level_slot (queue_slot),
    .credit     (smp_credit)
  );

  // stall the front end while both scheduler slots are busy
  assign index_enable = !request_valid || request_ready;
  assign scaler_enable = !scaled_valid || index_enable;

  hge_slice_scaler scaler (
    .clk            (core_clk),
    .rst            (rst),
    .enable         (scaler_enable),
    .level_valid    (queue_valid),
    .level          (queue_level),
    .level_last     (queue_last),
    .level_x        (queue_x),
    .level_y        (queue_y),
    .level_z        (queue_z),
    .level_slot     (queue_slot),
    .cfg_scale      (level_scale),
    .cfg_dense      (level_dense),
    .cfg_hash_log   (level_hash_log),
    .scaled_valid   (scaled_valid),
    .scaled_level   (scaled_level),
    .scaled_last    (scaled_last),
    .scaled_slot    (scaled_slot),
    .scaled_scale   (scaled_scale),
    .scaled_dense   (scaled_dense),
    .scaled_hash_log(scaled_hash_log),
    .corner         (scaled_corner),
    .fraction       (scaled_fraction)
  );

  hge_slice_index index (
    .clk             (core_clk),
    .rst             (rst),
    .enable          (index_enable),
    .scaled_valid    (scaled_valid),
    .scaled_level    (scaled_level),
    .scaled_last     (scaled_last),
    .scaled_slot     (scaled_slot),
    .scaled_scale    (scaled_scale),
    .scaled_dense    (scaled_dense),
    .scaled_hash_log (scaled_hash_log),
    .corner          (scaled_corner),
    .fraction        (scaled_fraction),
    .request_valid   (request_valid),
    .request_level   (request_level),
    .request_last    (request_last),
    .request_slot    (request_slot),
    .request_parity  (request_parity),
    .request_fraction(request_fraction),
    .request_word    (request_word),
    .request_entry   (request_entry)
  );

  hge_slice_scheduler scheduler (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_level   (request_level),
    .request_last    (request_last),
    .request_slot    (request_slot),
    .request_parity  (request_parity),
    .request_fraction(request_fraction),
    .request_word    (request_word),
    .request_entry   (request_entry),
    .request_ready   (request_ready),
    .write_valid     (table_valid),
    .write_addr      (table_addr),
    .sram_ce         (sram_ce),
    .sram_we         (sram_we),
    .sram_addr       (sram_addr),
    .lane_valid      (lane_valid),
    .lane_entry      (lane_entry),
    .lane_id         (lane_id),
    .done_valid      (done_valid),
    .done_id         (done_id),
    .done_level      (done_level),
    .done_last       (done_last),
    .done_slot       (done_slot),
    .done_parity     (done_parity),
    .done_fraction   (done_fraction)
  );

  // place the eight table banks
  // A beat carries one word for each of BEAT_WORDS neighbouring banks, the lowest bank in the low bits.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    `HGE_TABLE_SRAM sram (
      .clk            (core_clk),
      .scan_en        (scan_en),
      .scan_mode      (scan_mode),
      .scan_ram_bypass(scan_ram_bypass),
      .ce             (sram_ce[bank]),
      .we             (sram_we[bank]),
      .addr           (sram_addr[bank]),
      .write_data     (write_data[TABLE_WORD_W*(bank%BEAT_WORDS) +: TABLE_WORD_W]),
      .bist_enable    (bist_enable[bank]),
      .bist_ce        (bist_ce[bank]),
      .bist_we        (bist_we[bank]),
      .bist_addr      (bist_addr[bank]),
      .bist_background(bist_background[bank]),
      .read_data      (sram_read_data[bank])
    );
  end

  hge_slice_return return_path (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_entry    (lane_entry),
    .lane_id       (lane_id),
    .done_valid    (done_valid),
    .done_id       (done_id),
    .done_level    (done_level),
    .done_last     (done_last),
    .done_slot     (done_slot),
    .done_parity   (done_parity),
    .done_fraction (done_fraction),
    .read_data     (sram_read_data),
    .level_valid   (level_valid),
    .level         (level),
    .level_last    (level_last),
    .level_slot    (level_slot),
    .level_fraction(level_fraction),
    .corner_base   (corner_base),
    .corner_x_step (corner_x_step),
    .corner_y_step (corner_y_step),
    .corner_xy_step(corner_xy_step)
  );

  hge_slice_interp interp (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .level_valid   (level_valid),
    .level         (level),
    .level_last    (level_last),
    .level_slot    (level_slot),
    .level_fraction(level_fraction),
    .corner_base   (corner_base),
    .corner_x_step (corner_x_step),
    .corner_y_step (corner_y_step),
    .corner_xy_step(corner_xy_step),
    .result_valid  (result_valid),
    .result_level  (result_level),
    .result_last   (result_last),
    .result_slot   (result_slot),
    .result_data   (result_data)
  );

  hge_slice_result result (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .result_valid(result_valid),
    .result_level(result_level),
    .result_last (result_last),
    .result_slot (result_slot),
    .result_data (result_data),
    .res_valid   (res_valid),
    .res_slot    (res_slot),
    .res_data    (res_data)
  );

  hge_slice_bist bist (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .bist_start     (bist_start),
    .read_data      (sram_read_data),
    .bist_enable    (bist_enable),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_background(bist_background),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // leave the chains to layout
  assign scan_out = '0;

endmodule
