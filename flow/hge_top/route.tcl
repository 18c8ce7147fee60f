# hge_top detailed route

set ::clock_tree_built 1
source $::env(TOP_FLOW)/scenes.tcl
source $::env(TOP_FLOW)/report.tcl

# Route on the tracks from the global guides
set markers [route_and_count $::env(REPORTS_DIR)/route_drc.rpt $::env(REPORTS_DIR)/antenna.rpt]
puts "route: $markers router markers"

# Save before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/5_2_route.odb

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage route
