# hge_top pin sides

source $::env(HGE_TOP_GEOMETRY)

# Keep each side's pins over the spine or in the west channel, and 1 um clear of the slices, which block M1 to M6.
set spine_pins "[expr {$::hge_top::spine_left + 1.0}]-[expr {$::hge_top::spine_right - 1.0}]"
set rob_gap "[expr {$::hge_top::rob_west_x + $::hge_top::rob_width}]-$::hge_top::rob_east_x"
set channel "[expr {$::hge_top::channel_bottom + 0.5}]-[expr {$::hge_top::channel_top - 0.5}]"

# south: samples, table load, core clock and reset, scan
set_io_pin_constraint -region bottom:$spine_pins -pin_names [get_ports {
  core_clk core_rst_n smp_* tbl_* scan_*}]

# north: feature vectors, between the reorder-buffer columns
set_io_pin_constraint -region top:$rob_gap -pin_names [get_ports {feat_*}]

# west: AHB-Lite, TAP, fabric clock and resets, through the west channel
set_io_pin_constraint -region left:$channel -pin_names [get_ports {
  fabric_clk fabric_rst_n ahb_* tck trst_n tms tdi tdo}]
