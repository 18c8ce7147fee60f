# Placed hge_top picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(HGE_SLICE_LEF)
read_def $::env(HGE_TOP_DEF)

# Drop the supply wires in this session only, because the mesh would hide the cells and macros.
foreach net_name {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    odb::dbSWire_destroy $wire
  }
}

# Draw at 0.25 um a pixel unless the caller asks for a smaller picture
set resolution 0.25
if {[info exists ::env(HGE_IMAGE_RESOLUTION)]} {
  set resolution $::env(HGE_IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(HGE_TOP_IMAGE)

# Draw the spare clusters alone when asked
if {[info exists ::env(SPARES_IMAGE)]} {
  source $::env(HGE_ROOT)/flow/common/spares_image.tcl
}
