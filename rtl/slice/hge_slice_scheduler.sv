// Bank scheduler

module hge_slice_scheduler
  import hge_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,
  input  logic                                     request_valid,
  input  logic [1:0]                               request_level,
  input  logic                                     request_last,
  input  logic [SLOT_W-1:0]                        request_slot,
  input  logic [2:0]                               request_parity,
  input  logic [2:0][7:0]                          request_fraction,
  input  logic [NUM_BANKS-1:0][5:0]                request_word,
  input  logic [NUM_BANKS-1:0][ENTRY_SELECT_W-1:0] request_entry,
  output logic                                     request_ready,
  input  logic                                     write_valid,
  input  logic [SLICE_TBL_ADDR_W-1:0]              write_addr,
  output logic [NUM_BANKS-1:0]                     sram_ce,
  output logic [NUM_BANKS-1:0]                     sram_we,
  output logic [NUM_BANKS-1:0][TABLE_ADDR_W-1:0]   sram_addr,
  output logic [NUM_BANKS-1:0]                     lane_valid,
  output logic [NUM_BANKS-1:0][ENTRY_SELECT_W-1:0] lane_entry,
  output logic [NUM_BANKS-1:0]                     lane_id,
  output logic                                     done_valid,
  output logic                                     done_id,
  output logic [1:0]                               done_level,
  output logic                                     done_last,
  output logic [SLOT_W-1:0]                        done_slot,
  output logic [2:0]                               done_parity,
  output logic [2:0][7:0]                          done_fraction
);

  typedef struct packed {
    logic                                     id;
    logic [1:0]                               level;
    logic                                     last;
    logic [SLOT_W-1:0]                        slot;
    logic [2:0]                               parity;
    logic [2:0][7:0]                          fraction;
    logic [NUM_BANKS-1:0][5:0]                word;
    logic [NUM_BANKS-1:0][ENTRY_SELECT_W-1:0] entry;
  } level_request_t;

  logic                 older_valid;
  logic [NUM_BANKS-1:0] older_pending;
  level_request_t       older;
  logic                 younger_valid;
  logic [NUM_BANKS-1:0] younger_pending;
  level_request_t       younger;
  level_request_t       incoming;
  logic                 next_id;

  logic [NUM_BANKS-1:0] write_mask;
  logic [NUM_BANKS-1:0] available;
  logic [NUM_BANKS-1:0] grant_older;
  logic [NUM_BANKS-1:0] grant_younger;
  logic [NUM_BANKS-1:0] older_left;
  logic [NUM_BANKS-1:0] younger_left;
  logic                 older_done;
  logic                 take;
  logic                 advance;
  logic                 older_load;
  logic                 younger_load;
  logic                 older_clk;
  logic                 younger_clk;

  // keep the lowest set bits up to a count
  function automatic logic [NUM_BANKS-1:0] first_banks(input logic [NUM_BANKS-1:0] candidates,
                                                       input int unsigned limit);
    int unsigned taken;
    first_banks = '0;
    taken = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (candidates[bank] && taken < limit) begin
        first_banks[bank] = 1'b1;
        taken = taken + 1;
      end
    end
  endfunction

  // reserve the banks of a table write
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      write_mask[bank] = write_valid && write_addr[6 +: BEAT_BANK_W] == BEAT_BANK_W'(bank / BEAT_WORDS);
    end
  end
  assign available = ~write_mask;

  // grant the older level first, the younger one the rest
  // The younger level only takes banks in which the older level has no corner left. The older
  // level therefore completes first, and no two levels complete in the same cycle.
  if (LANES >= NUM_BANKS) begin : g_all_lanes
    assign grant_older = older_pending & available;
    assign grant_younger = younger_pending & available & ~older_pending;
    assign older_done = older_valid && (older_pending & write_mask) == '0;
  end else begin : g_few_lanes
    int unsigned older_count;
    always_comb begin
      older_count = 0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        older_count = older_count + 32'(grant_older[bank]);
      end
    end
    assign grant_older = first_banks(older_pending & available, LANES);
    assign grant_younger = first_banks(younger_pending & available & ~older_pending, LANES - older_count);
    assign older_done = older_valid && (older_pending & ~grant_older) == '0;
  end

  assign older_left = older_pending & ~grant_older;
  assign younger_left = younger_pending & ~grant_younger;

  // take a new level whenever one of the two slots frees
  assign request_ready = !older_valid || older_done || !younger_valid;
  assign take = request_valid && request_ready;

  assign incoming.id = next_id;
  assign incoming.level = request_level;
  assign incoming.last = request_last;
  assign incoming.slot = request_slot;
  assign incoming.parity = request_parity;
  assign incoming.fraction = request_fraction;
  assign incoming.word = request_word;
  assign incoming.entry = request_entry;

  // move the slots along
  always_ff @(posedge clk) begin
    if (rst) begin
      older_valid <= 1'b0;
      older_pending <= '0;
      younger_valid <= 1'b0;
      younger_pending <= '0;
      next_id <= 1'b0;
    end else begin
      if (take) begin
        next_id <= !next_id;
      end
      if (!older_valid || older_done) begin
        if (younger_valid) begin
          older_valid <= 1'b1;
          older_pending <= younger_left;
          younger_valid <= request_valid;
          younger_pending <= request_valid ? '1 : '0;
        end else begin
          older_valid <= request_valid;
          older_pending <= request_valid ? '1 : '0;
        end
      end else begin
        older_pending <= older_left;
        if (younger_valid) begin
          younger_pending <= younger_left;
        end else begin
          younger_valid <= request_valid;
          younger_pending <= request_valid ? '1 : '0;
        end
      end
    end
  end

  // Clock each slot's context only when it takes a level that will be valid, since it holds while a level waits
  // and while the slice is idle. A slot that goes invalid keeps its old context, which no grant or done reads.
  assign advance = !older_valid || older_done;
  assign older_load = advance && (younger_valid || request_valid);
  assign younger_load = request_valid && (advance == younger_valid);

  hge_clock_gate older_gate (
    .clk        (clk),
    .enable     (older_load),
    .test_enable(scan_en),
    .gated_clk  (older_clk)
  );

  hge_clock_gate younger_gate (
    .clk        (clk),
    .enable     (younger_load),
    .test_enable(scan_en),
    .gated_clk  (younger_clk)
  );

  always_ff @(posedge older_clk) begin
    older <= younger_valid ? younger : incoming;
  end

  always_ff @(posedge younger_clk) begin
    younger <= incoming;
  end

  // load the SRAM address registers
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= '0;
      sram_we <= '0;
      lane_valid <= '0;
      done_valid <= 1'b0;
    end else begin
      sram_ce <= write_mask | grant_older | grant_younger;
      sram_we <= write_mask;
      lane_valid <= grant_older | grant_younger;
      done_valid <= older_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (write_mask[bank]) begin
        sram_addr[bank] <= {write_addr[SLICE_TBL_ADDR_W-1 -: 2], write_addr[5:0]};
      end else if (grant_older[bank]) begin
        sram_addr[bank] <= {older.level, older.word[bank]};
      end else begin
        sram_addr[bank] <= {younger.level, younger.word[bank]};
      end
      if (grant_older[bank]) begin
        lane_entry[bank] <= older.entry[bank];
        lane_id[bank] <= older.id;
      end else begin
        lane_entry[bank] <= younger.entry[bank];
        lane_id[bank] <= younger.id;
      end
    end
  end

  // pass on the context of the level that completes
  always_ff @(posedge clk) begin
    done_id <= older.id;
    done_level <= older.level;
    done_last <= older.last;
    done_slot <= older.slot;
    done_parity <= older.parity;
    done_fraction <= older.fraction;
  end

endmodule
