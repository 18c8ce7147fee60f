# Slice placement

source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(RESULTS_DIR)/2_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Port buffers, fenced with the port registers along the pin edge
buffer_ports
source $::env(FLOW_DIR)/port_region.tcl

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Place the pins again, now that the port registers have places, and the cells once more around them. The
# regions and order of the floorplan stay in the database.
set closed {}
foreach side {top bottom left right} {
    if {$side ne $::env(PIN_EDGE)} {
        lappend closed -exclude $side:*
    }
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) {*}$closed
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/port_pull.tcl

# Scan chains by location, with a port buffer on each scan_out
source [file dirname $::env(FLOW_DIR)]/common/scan_stitch.tcl
source $::env(FLOW_DIR)/scan_out_buffers.tcl

# Electrical repair
estimate_parasitics -placement
repair_design

# Setup repair before the clock tree
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Legalize
detailed_placement
optimize_mirroring

# Spare clusters on the free sites that are left
source [file dirname $::env(FLOW_DIR)]/common/spares.tcl
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
