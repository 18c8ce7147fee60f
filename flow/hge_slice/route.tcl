# Slice detailed route

set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/report.tcl

# Route on the tracks from the global guides
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
    source $::env(POST_DETAIL_ROUTE_TCL)
}

# Check the wires and count the markers that are left
check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt
set markers [count_markers $::env(REPORTS_DIR)/route_drc.rpt]
puts "route: $markers router markers after detailed route"

# Save before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/5_2_route.odb

report_extracted $::env(RESULTS_DIR)/5_2_route.spef route
