# hge_top detailed route

set ::clock_tree_built 1
source $::env(TOP_FLOW)/scenes.tcl
source $::env(TOP_FLOW)/report.tcl

# Route on the tracks from the global guides
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(HGE_ROOT)/$::env(POST_DETAIL_ROUTE_TCL)
}

# Count the markers that are left
check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/route_drc.rpt
set markers [count_markers $::env(REPORTS_DIR)/route_drc.rpt]
puts "route: $markers router markers"

# Save before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/5_2_route.odb

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage route
