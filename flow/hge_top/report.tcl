# hge_top stage report

# Set the tns column width
set report_tns_width 10
source [file dirname $::env(TOP_FLOW)]/common/report.tcl
