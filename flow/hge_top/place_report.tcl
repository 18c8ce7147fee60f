# hge_top placement report

source $::env(HGE_TOP_GEOMETRY)
source $::env(HGE_TOP_FLOW)/spine.tcl

report_spine_utilization
