// Level scaler

module hge_slice_scaler
  import hge_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   enable,
  input  logic                                   level_valid,
  input  logic [1:0]                             level,
  input  logic                                   level_last,
  input  logic [COORD_W-1:0]                     level_x,
  input  logic [COORD_W-1:0]                     level_y,
  input  logic [COORD_W-1:0]                     level_z,
  input  logic [SLOT_W-1:0]                      level_slot,
  input  logic [LEVELS_PER_SLICE*SCALE_W-1:0]    cfg_scale,
  input  logic [LEVELS_PER_SLICE-1:0]            cfg_dense,
  input  logic [LEVELS_PER_SLICE*HASH_LOG_W-1:0] cfg_hash_log,
  output logic                                   scaled_valid,
  output logic [1:0]                             scaled_level,
  output logic                                   scaled_last,
  output logic [SLOT_W-1:0]                      scaled_slot,
  output logic [1:0]                             scaled_scale,
  output logic                                   scaled_dense,
  output logic [HASH_LOG_W-1:0]                  scaled_hash_log,
  output logic [2:0][COORD_W-2:0]                corner,
  output logic [2:0][7:0]                        fraction
);

  logic [SCALE_W-1:0]          scale;
  logic [2:0][COORD_W-1:0]     coordinate;
  logic [2:0][2*COORD_W-2:0]   shifted;

  // pick the level's configuration
  assign scale = cfg_scale[SCALE_W*level +: SCALE_W];
  assign coordinate[0] = level_x;
  assign coordinate[1] = level_y;
  assign coordinate[2] = level_z;

  // shift each coordinate by the scale
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    assign shifted[axis] = {{(COORD_W-1){1'b0}}, coordinate[axis]} << scale;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
    end else if (enable) begin
      scaled_valid <= level_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      scaled_level <= level;
      scaled_last <= level_last;
      scaled_slot <= level_slot;
      scaled_scale <= scale[1:0];
      scaled_dense <= cfg_dense[level];
      scaled_hash_log <= cfg_hash_log[HASH_LOG_W*level +: HASH_LOG_W];
      for (int axis = 0; axis < 3; axis++) begin
        corner[axis] <= shifted[axis][2*COORD_W-2:COORD_W];
        fraction[axis] <= shifted[axis][COORD_W-1:COORD_W-8];
      end
    end
  end

endmodule
