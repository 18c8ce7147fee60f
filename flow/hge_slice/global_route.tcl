# Slice global route

set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/report.tcl
source [file dirname $::env(FLOW_DIR)]/common/repair.tcl
set_wire_rc -clock -layer M5

# Route on the grid
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
route_and_report grt

# Repair on the routes, then route the changes again
repair_and_legalize
route_and_report grt_repair

# Check antennas on the guides
check_antennas -report_file $::env(REPORTS_DIR)/antenna_grt.rpt

write_guides $::env(RESULTS_DIR)/5_1_grt.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
