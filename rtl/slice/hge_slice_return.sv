// Read return crossbar

module hge_slice_return
  import hge_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,
  input  logic [NUM_BANKS-1:0]                     lane_valid,
  input  logic [NUM_BANKS-1:0][ENTRY_SELECT_W-1:0] lane_entry,
  input  logic [NUM_BANKS-1:0]                     lane_id,
  input  logic                                     done_valid,
  input  logic                                     done_id,
  input  logic [1:0]                               done_level,
  input  logic                                     done_last,
  input  logic [SLOT_W-1:0]                        done_slot,
  input  logic [2:0]                               done_parity,
  input  logic [2:0][7:0]                          done_fraction,
  input  logic [NUM_BANKS-1:0][TABLE_WORD_W-1:0]   read_data,
  output logic                                     level_valid,
  output logic [1:0]                               level,
  output logic                                     level_last,
  output logic [SLOT_W-1:0]                        level_slot,
  output logic [2:0][7:0]                          level_fraction,
  output logic [1:0][1:0][7:0]                     corner_base,
  output logic [1:0][1:0][8:0]                     corner_x_step,
  output logic [1:0][1:0][8:0]                     corner_y_step,
  output logic [1:0][1:0][9:0]                     corner_xy_step
);

  localparam int ENTRY_CODE_W = ENTRY_ONE_HOT ? WORD_ENTRIES : ENTRY_SELECT_W;

  logic [NUM_BANKS-1:0]                   access_valid;
  logic [NUM_BANKS-1:0][ENTRY_CODE_W-1:0] access_entry;
  logic [NUM_BANKS-1:0]                   access_id;
  logic                                   access_done;
  logic [NUM_BANKS-1:0]                   access_take;
  logic [NUM_BANKS-1:0]                   access_pick;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]    access_source;
  logic [1:0]                             access_level;
  logic                                   access_last;
  logic [SLOT_W-1:0]                      access_slot;
  logic [2:0][7:0]                        access_fraction;
  logic [NUM_BANKS-1:0][FEAT_W-1:0]       lane;
  logic [1:0][NUM_BANKS-1:0][FEAT_W-1:0]  gather;
  logic [1:0][NUM_BANKS-1:0]              gather_clk;
  logic [NUM_BANKS-1:0][FEAT_W-1:0]       bank_corner;
  logic [NUM_BANKS-1:0][FEAT_W-1:0]       corner;
  logic                                   difference_clk;
  logic [1:0][1:0][7:0]                   base_next;
  logic [1:0][1:0][8:0]                   x_step_next;
  logic [1:0][1:0][8:0]                   y_step_next;
  logic [1:0][1:0][9:0]                   xy_step_next;

  // Register the entry select one-hot where the package asks for it. The lane select in the access cycle is then
  // an AND-OR of the read data with register outputs, one tree with the return crossbar.
  function automatic logic [ENTRY_CODE_W-1:0] entry_code(input logic [ENTRY_SELECT_W-1:0] entry);
    if (ENTRY_ONE_HOT) begin
      entry_code = ENTRY_CODE_W'(1) << entry;
    end else begin
      entry_code = ENTRY_CODE_W'(entry);
    end
  endfunction

  // delay the grant to the access cycle
  // The selects of the level that completes are decoded here, one register for each bank and
  // each corner, so that no select has to drive the whole crossbar.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= '0;
      access_done <= 1'b0;
    end else begin
      access_valid <= lane_valid;
      access_done <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_id <= lane_id;
    access_pick <= {NUM_BANKS{done_id}};
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      access_entry[bank] <= entry_code(lane_entry[bank]);
      access_take[bank] <= lane_valid[bank] && lane_id[bank] == done_id;
    end
    for (int index = 0; index < NUM_BANKS; index++) begin
      access_source[index] <= NUM_BANKS'(1) << (3'(index) ^ done_parity);
    end
    access_level <= done_level;
    access_last <= done_last;
    access_slot <= done_slot;
    access_fraction <= done_fraction;
  end

  // select the entry within each bank word
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_lane
    if (ENTRY_ONE_HOT) begin : g_one_hot
      always_comb begin
        lane[bank] = '0;
        for (int entry = 0; entry < WORD_ENTRIES; entry++) begin
          lane[bank] = lane[bank] | (read_data[bank][FEAT_W*entry +: FEAT_W] & {FEAT_W{access_entry[bank][entry]}});
        end
      end
    end else begin : g_binary
      assign lane[bank] = read_data[bank][FEAT_W*access_entry[bank] +: FEAT_W];
    end
  end

  // gather the corners of the two open levels
  // A buffer is reused by the level two places later, whose first corners land only after
  // the interpolator has taken this level.
  for (genvar id = 0; id < 2; id++) begin : g_gather
    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
      logic [FEAT_W-1:0] stored;

      hge_clock_gate gather_gate (
        .clk        (clk),
        .enable     (access_valid[bank] && access_id[bank] == 1'(id)),
        .test_enable(scan_en),
        .gated_clk  (gather_clk[id][bank])
      );

      always_ff @(posedge gather_clk[id][bank]) begin
        stored <= lane[bank];
      end

      assign gather[id][bank] = stored;
    end
  end

  // complete the level with the corners that arrive now
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (access_take[bank]) begin
        bank_corner[bank] = lane[bank];
      end else begin
        bank_corner[bank] = gather[access_pick[bank]][bank];
      end
    end
  end

  // order the corners by cell position
  // Corner {dz, dy, dx} is held by bank {dz, dy, dx} XOR the parity of the lower corner.
  always_comb begin
    for (int index = 0; index < NUM_BANKS; index++) begin
      corner[index] = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        corner[index] = corner[index] | (bank_corner[bank] & {FEAT_W{access_source[index][bank]}});
      end
    end
  end

  // take the differences along x and y in each z half
  always_comb begin
    for (int feature = 0; feature < 2; feature++) begin
      for (int half = 0; half < 2; half++) begin
        logic signed [9:0] corner_00;
        logic signed [9:0] corner_01;
        logic signed [9:0] corner_10;
        logic signed [9:0] corner_11;
        corner_00 = 10'($signed(corner[4*half][8*feature +: 8]));
        corner_01 = 10'($signed(corner[4*half+1][8*feature +: 8]));
        corner_10 = 10'($signed(corner[4*half+2][8*feature +: 8]));
        corner_11 = 10'($signed(corner[4*half+3][8*feature +: 8]));
        base_next[feature][half] = corner[4*half][8*feature +: 8];
        x_step_next[feature][half] = 9'(corner_01 - corner_00);
        y_step_next[feature][half] = 9'(corner_10 - corner_00);
        xy_step_next[feature][half] = corner_11 - corner_10 - corner_01 + corner_00;
      end
    end
  end

  hge_clock_gate difference_gate (
    .clk        (clk),
    .enable     (access_done),
    .test_enable(scan_en),
    .gated_clk  (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    corner_base <= base_next;
    corner_x_step <= x_step_next;
    corner_y_step <= y_step_next;
    corner_xy_step <= xy_step_next;
    level <= access_level;
    level_last <= access_last;
    level_slot <= access_slot;
    level_fraction <= access_fraction;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= access_done;
    end
  end

endmodule
