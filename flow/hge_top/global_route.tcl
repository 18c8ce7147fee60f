# hge_top global route

set ::clock_tree_built 1
source $::env(TOP_FLOW)/scenes.tcl
source $::env(TOP_FLOW)/report.tcl
source [file dirname $::env(TOP_FLOW)]/common/repair.tcl
set_wire_rc -clock -layer M5

# Route on the grid
set_global_routing_layer_adjustment M2-M7 $::env(ROUTING_LAYER_ADJUSTMENT)
route_and_report global_route

# Repair on the routes, then route the changes again
repair_and_legalize
route_and_report global_route_repair

write_guides $::env(RESULTS_DIR)/5_1_grt.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
