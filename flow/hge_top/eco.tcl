# hge_top ECO on the routed database

set ::clock_tree_built 1
source $::env(TOP_FLOW)/scenes.tcl
source $::env(TOP_FLOW)/report.tcl

# Time the routed top on extracted wires
report_extracted $::env(RESULTS_DIR)/5_2_route.spef eco_in

# Pad the hold ends that extraction leaves under the margin. Sign-off takes its port reference register
# and its slews from its own extraction, and read the scan_in ends up to 6 ps worse than the flow, so the
# margin here is wider than that.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

# Route the touched nets again
set markers [route_and_count $::env(REPORTS_DIR)/eco_drc.rpt $::env(REPORTS_DIR)/eco_antenna.rpt]
puts "eco: $markers router markers"

# Save before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/5_3_eco.odb

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage eco
