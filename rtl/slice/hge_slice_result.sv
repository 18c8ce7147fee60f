// Slice result register

module hge_slice_result
  import hge_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    result_valid,
  input  logic [1:0]              result_level,
  input  logic                    result_last,
  input  logic [SLOT_W-1:0]       result_slot,
  input  logic [2*FEAT_W-1:0]     result_data,
  output logic                    res_valid,
  output logic [SLOT_W-1:0]       res_slot,
  output logic [RESULT_W-1:0]     res_data
);

  logic [LEVELS_PER_SLICE-1:0] field_clk;

  // fill in one level field at a time
  for (genvar level = 0; level < LEVELS_PER_SLICE; level++) begin : g_field
    hge_clock_gate field_gate (
      .clk        (clk),
      .enable     (result_valid && result_level == 2'(level)),
      .test_enable(scan_en),
      .gated_clk  (field_clk[level])
    );

    logic [2*FEAT_W-1:0] field;

    always_ff @(posedge field_clk[level]) begin
      field <= result_data;
    end

    assign res_data[2*FEAT_W*level +: 2*FEAT_W] = field;
  end

  // flag the sample when its last level lands
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_valid && result_last;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_last) begin
      res_slot <= result_slot;
    end
  end

endmodule
