# Slice global route

set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/report.tcl
set_wire_rc -clock -layer M5

# Route on the grid
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
estimate_parasitics -global_routing
report_stage grt

# Repair on the routes, then route the changes again
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
estimate_parasitics -global_routing
report_stage grt_repair

# Check antennas on the guides
check_antennas -report_file $::env(REPORTS_DIR)/antenna_grt.rpt

write_guides $::env(RESULTS_DIR)/5_1_grt.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
