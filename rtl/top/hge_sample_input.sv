// Sample input and broadcast

module hge_sample_input
  import hge_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             ready_rst,
  input  logic                             scan_en,

  input  logic                             smp_valid,
  output logic                             smp_ready,
  input  logic [COORD_W-1:0]               smp_x,
  input  logic [COORD_W-1:0]               smp_y,
  input  logic [COORD_W-1:0]               smp_z,
  input  logic [TAG_W-1:0]                 smp_tag,

  input  logic                             drain_request,
  output logic                             drained,
  input  logic                             bist_running,

  output logic                             allocate,
  output logic [SLOT_W-1:0]                allocate_slot,
  output logic [TAG_W-1:0]                 allocate_tag,
  input  logic                             retire,
  output logic                             slots_in_use,

  output logic                             slice_valid,
  output logic [SLOT_W-1:0]                slice_slot,
  output logic [COORD_W-1:0]               slice_x,
  output logic [COORD_W-1:0]               slice_y,
  output logic [COORD_W-1:0]               slice_z,
  input  logic [NUM_SLICES-1:0]            slice_credit,
  input  logic [NUM_SLICES-1:0]            slice_result
);

  localparam int COUNT_W = SLOT_W + 1;

  logic                                    valid_in;
  logic                                    ready_seen;
  logic [COORD_W-1:0]                      x_in;
  logic [COORD_W-1:0]                      y_in;
  logic [COORD_W-1:0]                      z_in;
  logic [NUM_SLICES-1:0]                   credit_in;
  logic [NUM_SLICES-1:0]                   result_in;
  logic [NUM_SLICES-1:0][CREDIT_W-1:0]     credits;
  logic [NUM_SLICES-1:0][COUNT_W-1:0]      outstanding;
  logic [COUNT_W-1:0]                      slot_count;
  logic [SLOT_W-1:0]                       tail;
  logic [CREDIT_W-1:0]                     committed;
  logic                                    credit_ok;
  logic                                    slot_ok;
  logic                                    slices_empty;
  logic                                    port_clk;
  logic                                    broadcast_clk;

  // Register the port
  // The port registers and the broadcast are clocked only for an offered and an accepted sample.
  hge_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (smp_valid),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    x_in <= smp_x;
    y_in <= smp_y;
    z_in <= smp_z;
    allocate_tag <= smp_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_in <= 1'b0;
      ready_seen <= 1'b0;
      credit_in <= '0;
      result_in <= '0;
    end else begin
      valid_in <= smp_valid;
      ready_seen <= smp_ready;
      credit_in <= slice_credit;
      result_in <= slice_result;
    end
  end

  assign allocate = valid_in && ready_seen;
  assign allocate_slot = tail;

  // Broadcast to the slices
  hge_clock_gate u_broadcast_gate (
    .clk        (clk),
    .enable     (allocate),
    .test_enable(scan_en),
    .gated_clk  (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    slice_slot <= tail;
    slice_x <= x_in;
    slice_y <= y_in;
    slice_z <= z_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_valid <= 1'b0;
      tail <= '0;
      slot_count <= '0;
    end else begin
      slice_valid <= allocate;
      tail <= tail + SLOT_W'(allocate);
      slot_count <= slot_count + COUNT_W'(allocate) - COUNT_W'(retire);
    end
  end

  assign slots_in_use = slot_count != '0;

  // Track queue credits and unwritten results per slice
  // Both are counted a cycle after the slice pin, so drained can only come late.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
      outstanding <= '0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        credits[s] <= credits[s] + CREDIT_W'(credit_in[s]) - CREDIT_W'(allocate);
        outstanding[s] <= outstanding[s] + COUNT_W'(allocate) - COUNT_W'(result_in[s]);
      end
    end
  end

  // Decide ready for the next edge
  // Count the sample that the current ready may take at this edge as already sent, because
  // smp_valid is only seen through its port register.
  assign committed = CREDIT_W'(allocate) + CREDIT_W'(smp_ready);

  always_comb begin
    credit_ok = 1'b1;
    slices_empty = !allocate && !smp_ready;
    for (int s = 0; s < NUM_SLICES; s++) begin
      credit_ok = credit_ok && (credits[s] > committed);
      slices_empty = slices_empty && (outstanding[s] == '0);
    end
  end

  assign slot_ok = (slot_count + COUNT_W'(committed)) < COUNT_W'(ROB_DEPTH);

  // ready_rst clears ready an edge before rst reaches the port registers, so that no sample is taken into
  // logic in reset
  always_ff @(posedge clk) begin
    if (ready_rst) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= !drain_request && !bist_running && credit_ok && slot_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= 1'b0;
    end else begin
      drained <= drain_request && slices_empty;
    end
  end

  // Arm the checks at the first reset
  // A random start state can show the slice ports and the slot flags in any state before the first reset,
  // so the checks wait for one. The flag feeds only assertions and leaves no cell after synthesis.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Check credits and slots
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !allocate || slot_count < COUNT_W'(ROB_DEPTH));

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !allocate || credits[s] != '0);
  end

endmodule
