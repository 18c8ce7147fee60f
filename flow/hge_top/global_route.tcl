# hge_top global route

set ::clock_tree_built 1
source $::env(TOP_FLOW)/scenes.tcl
source $::env(TOP_FLOW)/report.tcl
source [file dirname $::env(TOP_FLOW)]/common/repair.tcl
set_wire_rc -clock -layer M5

# Route on the grid
set_global_routing_layer_adjustment M2-M7 $::env(ROUTING_LAYER_ADJUSTMENT)
route_and_report global_route

# Repair on the routes. Hold repair pads only the ends that miss its margin, because by default it also pads
# ends that already meet it, and put about 1,300 buffers on 116 ends here. The margin is wider than at the
# trees, because detailed routing and extraction took 4.5 ps off the worst hold of the routed top.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
global_connect

# Route the changes again
route_and_report global_route_repair

write_guides $::env(RESULTS_DIR)/5_1_grt.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
