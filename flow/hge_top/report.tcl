# hge_top stage report

# Set the tns column width
set report_tns_width 10
source [file dirname $::env(TOP_FLOW)]/common/report.tcl

# Route on the global guides, run the hook after detailed route, and count the markers that are left
proc route_and_count {drc_report antenna_report} {
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
        uplevel #0 [list source $::env(HGE_ROOT)/$::env(POST_DETAIL_ROUTE_TCL)]
    }
    check_antennas -report_file $antenna_report
    detailed_route -check_only -output_drc $drc_report
    return [count_markers $drc_report]
}
