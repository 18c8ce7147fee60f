# hge_top chain heads, spares and placement report

source $::env(HGE_TOP_FLOW)/scan_heads.tcl
source $::env(HGE_ROOT)/flow/common/spares.tcl
check_placement -verbose

source $::env(HGE_TOP_GEOMETRY)
source $::env(HGE_TOP_FLOW)/spine.tcl

report_spine_utilization
