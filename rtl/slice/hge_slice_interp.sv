// Trilinear interpolator

module hge_slice_interp
  import hge_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 level_valid,
  input  logic [1:0]           level,
  input  logic                 level_last,
  input  logic [SLOT_W-1:0]    level_slot,
  input  logic [2:0][7:0]      level_fraction,
  input  logic [1:0][1:0][7:0] corner_base,
  input  logic [1:0][1:0][8:0] corner_x_step,
  input  logic [1:0][1:0][8:0] corner_y_step,
  input  logic [1:0][1:0][9:0] corner_xy_step,
  output logic                 result_valid,
  output logic [1:0]           result_level,
  output logic                 result_last,
  output logic [SLOT_W-1:0]    result_slot,
  output logic [2*FEAT_W-1:0]  result_data
);

  logic signed [15:0] x_value_next [2][2];
  logic signed [16:0] x_step_next [2][2];
  logic signed [23:0] y_value_next [2][2];
  logic signed [23:0] z_base_next [2];
  logic signed [24:0] z_step_next [2];

  logic               x_valid;
  logic               x_clk;
  logic signed [15:0] x_value [2][2];
  logic signed [16:0] x_step [2][2];
  logic [1:0]         x_level;
  logic               x_last;
  logic [SLOT_W-1:0]  x_slot;
  logic [2:1][7:0]    x_fraction;

  logic               y_valid;
  logic               y_clk;
  logic signed [23:0] y_value [2][2];
  logic [1:0]         y_level;
  logic               y_last;
  logic [SLOT_W-1:0]  y_slot;
  logic [7:0]         y_fraction;

  logic               z_valid;
  logic               z_clk;
  logic signed [23:0] z_base [2];
  logic signed [24:0] z_step [2];
  logic [1:0]         z_level;
  logic               z_last;
  logic [SLOT_W-1:0]  z_slot;
  logic [7:0]         z_fraction;

  // blend along x
  // The difference of the two x blends along y is formed here too, from the corner steps, to keep
  // a subtraction out of the y stage.
  always_comb begin
    for (int feature = 0; feature < 2; feature++) begin
      for (int half = 0; half < 2; half++) begin
        logic signed [17:0] fraction;
        fraction = 18'({1'b0, level_fraction[0]});
        x_value_next[feature][half] = 16'((18'($signed(corner_base[feature][half])) <<< 8)
                                          + 18'($signed(corner_x_step[feature][half])) * fraction);
        x_step_next[feature][half] = 17'((18'($signed(corner_y_step[feature][half])) <<< 8)
                                         + 18'($signed(corner_xy_step[feature][half])) * fraction);
      end
    end
  end

  hge_clock_gate x_gate (
    .clk        (clk),
    .enable     (level_valid),
    .test_enable(scan_en),
    .gated_clk  (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_value <= x_value_next;
    x_step <= x_step_next;
    x_level <= level;
    x_last <= level_last;
    x_slot <= level_slot;
    x_fraction <= level_fraction[2:1];
  end

  // blend along y
  always_comb begin
    for (int feature = 0; feature < 2; feature++) begin
      for (int half = 0; half < 2; half++) begin
        y_value_next[feature][half] = 24'((25'(x_value[feature][half]) <<< 8)
                                          + 25'(x_step[feature][half]) * $signed(25'({1'b0, x_fraction[1]})));
      end
    end
  end

  hge_clock_gate y_gate (
    .clk        (clk),
    .enable     (x_valid),
    .test_enable(scan_en),
    .gated_clk  (y_clk)
  );

  always_ff @(posedge y_clk) begin
    y_value <= y_value_next;
    y_level <= x_level;
    y_last <= x_last;
    y_slot <= x_slot;
    y_fraction <= x_fraction[2];
  end

  // take the difference along z
  always_comb begin
    for (int feature = 0; feature < 2; feature++) begin
      z_base_next[feature] = y_value[feature][0];
      z_step_next[feature] = 25'(y_value[feature][1]) - 25'(y_value[feature][0]);
    end
  end

  hge_clock_gate z_gate (
    .clk        (clk),
    .enable     (y_valid),
    .test_enable(scan_en),
    .gated_clk  (z_clk)
  );

  always_ff @(posedge z_clk) begin
    z_base <= z_base_next;
    z_step <= z_step_next;
    z_level <= y_level;
    z_last <= y_last;
    z_slot <= y_slot;
    z_fraction <= y_fraction;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
      y_valid <= 1'b0;
      z_valid <= 1'b0;
    end else begin
      x_valid <= level_valid;
      y_valid <= x_valid;
      z_valid <= y_valid;
    end
  end

  // blend along z and round to Q8.8
  always_comb begin
    for (int feature = 0; feature < 2; feature++) begin
      result_data[FEAT_W*feature +: FEAT_W] = 16'(((34'(z_base[feature]) <<< 8)
                                                    + 34'(z_step[feature]) * $signed(34'({1'b0, z_fraction}))
                                                    + 34'sd32768) >>> 16);
    end
  end

  assign result_valid = z_valid;
  assign result_level = z_level;
  assign result_last = z_last;
  assign result_slot = z_slot;

endmodule
