# Slice ECO on the routed database

set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/report.tcl
source [file dirname $::env(FLOW_DIR)]/common/repair.tcl

# Time the routed slice on extracted wires
report_extracted $::env(RESULTS_DIR)/5_2_route.spef eco_in

# Repair what extraction shows, then route the touched nets again
global_route -start_incremental
repair_and_legalize
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
    source $::env(POST_DETAIL_ROUTE_TCL)
}

# Count the markers that are left
set markers [count_markers $::env(REPORTS_DIR)/eco_drc.rpt]
puts "eco: $markers router markers after detailed route"

# Save before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/5_3_eco.odb

report_extracted $::env(RESULTS_DIR)/5_3_eco.spef eco
