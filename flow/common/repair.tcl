# Repair and reroute

# Repair, then legalize and reconnect the supplies
proc repair_and_legalize {} {
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    detailed_placement
    check_placement -verbose
    global_connect
}

# Time on the built tree, repair, and time again
proc repair_after_tree {} {
    estimate_parasitics -placement
    report_stage cts
    repair_and_legalize
    estimate_parasitics -placement
    report_stage cts_repair
}

# Route on the grid and time on the routes
proc route_and_report {stage} {
    global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
    estimate_parasitics -global_routing
    report_stage $stage
}
