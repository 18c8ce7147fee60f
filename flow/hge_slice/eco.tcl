# Slice ECO on the routed database

set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/report.tcl

# Time the routed slice on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef
report_stage eco_in

# Repair what extraction shows, then route the touched nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
    source $::env(POST_DETAIL_ROUTE_TCL)
}

# Count the markers that are left
set report [open $::env(REPORTS_DIR)/eco_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "eco: $markers router markers after detailed route"

# Save before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/5_3_eco.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco.spef
read_spef $::env(RESULTS_DIR)/5_3_eco.spef
report_stage eco
