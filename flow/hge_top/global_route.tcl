# hge_top global route

set ::clock_tree_built 1
source $::env(TOP_FLOW)/scenes.tcl
source $::env(TOP_FLOW)/report.tcl
set_wire_rc -clock -layer M5

# Route on the grid
set_global_routing_layer_adjustment M2-M7 $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# Repair on the routes, then route the changes again
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_repair

write_guides $::env(RESULTS_DIR)/5_1_grt.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
