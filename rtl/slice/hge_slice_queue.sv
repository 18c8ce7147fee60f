// Slice sample queue

module hge_slice_queue
  import hge_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               push,
  input  logic [COORD_W-1:0] push_x,
  input  logic [COORD_W-1:0] push_y,
  input  logic [COORD_W-1:0] push_z,
  input  logic [SLOT_W-1:0]  push_slot,
  input  logic               level_take,
  output logic               level_valid,
  output logic [1:0]         level,
  output logic               level_last,
  output logic [COORD_W-1:0] level_x,
  output logic [COORD_W-1:0] level_y,
  output logic [COORD_W-1:0] level_z,
  output logic [SLOT_W-1:0]  level_slot,
  output logic               credit
);

  localparam int DEPTH = SAMPLE_QUEUE_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int ENTRY_W = 3 * COORD_W + SLOT_W;

  logic [ENTRY_W-1:0]   entry [DEPTH];
  logic [DEPTH-1:0]     entry_clk;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic [1:0]           level_count;
  logic                 pop;
  logic [CREDIT_W-1:0]  owed;
  logic [ENTRY_W-1:0]   head;

  // write entries behind their own clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    hge_clock_gate entry_gate (
      .clk        (clk),
      .enable     (push && write_pointer == POINTER_W'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {push_slot, push_z, push_y, push_x};
    end

    assign entry[i] = stored;
  end

  // issue the head sample one level at a time
  assign head = entry[read_pointer];
  assign level_valid = count != '0;
  assign level = level_count;
  assign level_last = level_count == 2'd3;
  assign level_x = head[COORD_W-1:0];
  assign level_y = head[2*COORD_W-1:COORD_W];
  assign level_z = head[3*COORD_W-1:2*COORD_W];
  assign level_slot = head[ENTRY_W-1:3*COORD_W];
  assign pop = level_valid && level_take && level_last;

  // track pointers and the level in issue
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      level_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_W+1)'(push) - (POINTER_W+1)'(pop);
      if (level_valid && level_take) begin
        level_count <= level_count + 1'b1;
      end
    end
  end

  // return freed entries as credits
  // The count starts at the queue depth, which gives the top its eight credits after a reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= CREDIT_W'(DEPTH);
      credit <= 1'b0;
    end else begin
      owed <= owed + CREDIT_W'(pop) - CREDIT_W'(owed != '0);
      credit <= owed != '0;
    end
  end

endmodule
