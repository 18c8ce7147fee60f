// Reorder buffer and feature output

module hge_reorder_buffer
  import hge_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic                                  scan_mode,
  input  logic                                  scan_ram_bypass,

  input  logic                                  allocate,
  input  logic [SLOT_W-1:0]                     allocate_slot,
  input  logic [TAG_W-1:0]                      allocate_tag,
  output logic                                  retire,
  output logic                                  output_busy,

  input  logic [NUM_SLICES-1:0]                 result_valid,
  input  logic [NUM_SLICES-1:0][SLOT_W-1:0]     result_slot,
  input  logic [NUM_SLICES-1:0][RESULT_W-1:0]   result_data,

  input  logic                                  bist_active,
  input  logic                                  bist_write_enable,
  input  logic [SLOT_W-1:0]                     bist_write_address,
  input  logic                                  bist_write_bit,
  input  logic                                  bist_read_enable,
  input  logic [SLOT_W-1:0]                     bist_read_address,
  output logic [2*NUM_SLICES-1:0][ROB_WORD_W-1:0] bist_read_data,

  output logic                                  feat_valid,
  input  logic                                  feat_ready,
  output logic [VECTOR_W-1:0]                   feat_data,
  output logic [TAG_W-1:0]                      feat_tag
);

  localparam int MACROS = 2 * NUM_SLICES;
  localparam int ENTRY_W = TAG_W + VECTOR_W;

  logic [ROB_DEPTH-1:0][NUM_SLICES-1:0] written;
  logic [ROB_DEPTH-1:0]                 slot_complete;
  logic [ROB_DEPTH-1:0][TAG_W-1:0]      tags;
  logic [SLOT_W-1:0]                    head;
  logic [ROB_DEPTH-1:0]                 head_select;
  logic                                 read_pending;
  logic [TAG_W-1:0]                     head_tag;
  logic [TAG_W-1:0]                     read_tag;
  logic [MACROS-1:0][ROB_WORD_W-1:0]    read_data;
  logic [VECTOR_W-1:0]                  read_vector;
  logic                                 skid_valid;
  logic [ENTRY_W-1:0]                   skid_entry;
  logic                                 skid_load;
  logic                                 skid_clk;
  logic                                 output_load;
  logic                                 output_clk;
  logic [ENTRY_W-1:0]                   output_next;
  logic                                 room;
  logic                                 flags_clk;
  logic                                 head_clk;

  // Store tags by slot
  for (genvar slot = 0; slot < ROB_DEPTH; slot++) begin : g_tag
    logic             tag_clk;
    logic [TAG_W-1:0] tag;

    hge_clock_gate u_gate (
      .clk        (clk),
      .enable     (allocate && allocate_slot == SLOT_W'(slot)),
      .test_enable(scan_en),
      .gated_clk  (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= allocate_tag;
    end

    assign tags[slot] = tag;
  end

  // Mark slots written by each slice
  // Clear a slot in the cycle after it retires, from registers alone, to keep retire off
  // the 256 flags. The head has moved on by then, and the slot gets no new result for many cycles.
  // Clock the flags only in cycles that set, clear or reset them, since they hold between results.
  hge_clock_gate u_flags_gate (
    .clk        (clk),
    .enable     (rst || read_pending || (|result_valid)),
    .test_enable(scan_en),
    .gated_clk  (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      for (int slot = 0; slot < ROB_DEPTH; slot++) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          if (read_pending && head_select[(slot + 1) % ROB_DEPTH]) begin
            written[slot][s] <= 1'b0;
          end else if (result_valid[s] && result_slot[s] == SLOT_W'(slot)) begin
            written[slot][s] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < ROB_DEPTH; slot++) begin
      slot_complete[slot] = &written[slot];
    end
  end

  // Retire the head slot in order
  // Keep a one-hot copy of the head to take the slot decode off the read enable and tag paths.
  // Read only while the output stage, counting reads under way, holds at most one vector,
  // so that the returning word always finds a free register without looking at feat_ready.
  assign room = !((feat_valid && skid_valid) || (feat_valid && read_pending) || (skid_valid && read_pending));
  assign retire = (|(slot_complete & head_select)) && room;

  hge_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (rst || retire),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head <= '0;
      head_select <= ROB_DEPTH'(1);
    end else begin
      head <= head + SLOT_W'(1);
      head_select <= {head_select[ROB_DEPTH-2:0], head_select[ROB_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= retire;
    end
  end

  // Select the head tag
  always_comb begin
    head_tag = '0;
    for (int slot = 0; slot < ROB_DEPTH; slot++) begin
      head_tag = head_tag | (tags[slot] & {TAG_W{head_select[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= head_tag;
  end

  // Reorder SRAMs, one pair per slice
  for (genvar m = 0; m < MACROS; m++) begin : g_ram
    hge_regfile_64x64 u_ram (
      .clk               (clk),
      .scan_en           (scan_en),
      .scan_mode         (scan_mode),
      .scan_ram_bypass   (scan_ram_bypass),
      .write_enable      (result_valid[m / 2]),
      .write_address     (result_slot[m / 2]),
      .write_data        (result_data[m / 2][ROB_WORD_W * (m % 2) +: ROB_WORD_W]),
      .read_enable       (retire),
      .read_address      (head),
      .read_data         (read_data[m]),
      .bist_enable       (bist_active),
      .bist_write_enable (bist_write_enable),
      .bist_write_address(bist_write_address),
      .bist_write_data   ({ROB_WORD_W{bist_write_bit}}),
      .bist_read_enable  (bist_read_enable),
      .bist_read_address (bist_read_address)
    );
  end

  assign bist_read_data = read_data;

  // Place each level at its position in the vector
  // Macro 2s+k holds local levels 2k and 2k+1 of slice s, which are levels 8k+s and 8k+4+s.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      for (int half = 0; half < 2; half++) begin
        read_vector[32 * (4 * (2 * (m % 2) + half) + m / 2) +: 32] = read_data[m][32 * half +: 32];
      end
    end
  end

  // Hold a returning vector in the skid register while the output is full
  assign output_load = !feat_valid && (skid_valid || read_pending);
  assign skid_load = read_pending && (feat_valid || skid_valid);
  assign output_next = skid_valid ? skid_entry : {read_tag, read_vector};

  hge_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_entry <= {read_tag, read_vector};
  end

  hge_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {feat_tag, feat_data} <= output_next;
  end

  // Drive feat_valid, the only load of feat_ready
  always_ff @(posedge clk) begin
    if (rst) begin
      feat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      feat_valid <= feat_valid ? !feat_ready : (skid_valid || read_pending);
      skid_valid <= skid_load || (skid_valid && feat_valid);
    end
  end

  assign output_busy = feat_valid || skid_valid || read_pending;

  // Arm the checks at the first reset
  // A random start state can show the slice ports and the slot flags in any state before the first reset,
  // so the checks wait for one. The flag feeds only assertions and leaves no cell after synthesis.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Check slot and output stage use
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(read_pending && feat_valid && skid_valid));

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !result_valid[s] || !written[result_slot[s]][s]);
  end

endmodule
