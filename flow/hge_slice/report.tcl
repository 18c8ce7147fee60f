# Stage report

# Set the tns column width
set report_tns_width 9
source [file dirname $::env(FLOW_DIR)]/common/report.tcl
