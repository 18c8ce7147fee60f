// Andermatt-HGE package, large-table part

// part flag and module names of the large-table part
`define HGE_LARGE_TABLES
`define HGE_TOP hge_top_large
`define HGE_SLICE hge_slice_large
`define HGE_TABLE_SRAM hge_sram_256x128
`define HGE_TABLE_RAM fakeram_256x128

package hge_pkg;

  // sizing
  localparam int LANES = 8;
  localparam int NUM_LEVELS = 16;
  localparam int NUM_SLICES = 4;
  localparam int LEVELS_PER_SLICE = 4;
  localparam int NUM_BANKS = 8;

  // sample and feature formats
  localparam int COORD_W = 16;
  localparam int TAG_W = 16;
  localparam int FEAT_W = 16;
  localparam int RESULT_W = 32 * LEVELS_PER_SLICE;
  localparam int VECTOR_W = 32 * NUM_LEVELS;

  // level configuration fields
  localparam int SCALE_W = 4;
  localparam int HASH_LOG_W = 4;
  localparam int HASH_LOG_MIN = 3;
  localparam int HASH_LOG_MAX = 12;
  localparam int DENSE_SCALE_MAX = 3;
  localparam logic [10:0] HASH_PRIME_Y = 11'd433;
  localparam logic [10:0] HASH_PRIME_Z = 11'd1941;

  // level tables
  localparam int TABLE_WORDS = 256;
  localparam int TABLE_ADDR_W = 8;
  localparam int TABLE_WORD_W = 128;
  localparam int WORD_ENTRIES = TABLE_WORD_W / FEAT_W;
  localparam int ENTRY_SELECT_W = $clog2(WORD_ENTRIES);
  localparam int BANK_INDEX_W = 6 + ENTRY_SELECT_W;
  // Decode the entry select one-hot a cycle early, because the 8:1 lane select sits in the bank read path.
  localparam bit ENTRY_ONE_HOT = 1'b1;
  localparam int TBL_BEAT_W = 128;
  localparam int BEAT_WORDS = TBL_BEAT_W / TABLE_WORD_W;
  localparam int BEAT_BANK_W = $clog2(NUM_BANKS / BEAT_WORDS);
  localparam int TBL_ADDR_W = 13;
  localparam int SLICE_TBL_ADDR_W = 11;

  // reorder buffer
  localparam int ROB_DEPTH = 64;
  localparam int SLOT_W = 6;
  localparam int ROB_WORD_W = 64;

  // slice sample queue and credits
  localparam int SAMPLE_QUEUE_DEPTH = 8;
  localparam int CREDIT_W = 4;

  // table-load rate while samples are in flight
  localparam int TBL_BEAT_INTERVAL = 16;

  // test
  localparam int SLICE_CHAINS = 16;
  localparam int TOP_CHAINS = 12;
  localparam int SCAN_CHAINS = NUM_SLICES * SLICE_CHAINS + TOP_CHAINS;
  localparam int MBIST_MACROS = 40;

  // TAP
  localparam int IR_W = 4;
  localparam logic [IR_W-1:0] IR_IDCODE = 4'b0001;
  localparam logic [IR_W-1:0] IR_MBIST = 4'b1000;
  localparam logic [IR_W-1:0] IR_SCAN_CFG = 4'b1001;
  localparam logic [IR_W-1:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h3484_8001;
  localparam int MBIST_DR_W = 2 + MBIST_MACROS;

  // AHB register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h010;
  localparam logic [11:0] REG_MBIST_FAIL0 = 12'h014;
  localparam logic [11:0] REG_MBIST_FAIL1 = 12'h018;
  localparam logic [11:0] REG_LEVEL_CFG = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4848_0003;

endpackage
