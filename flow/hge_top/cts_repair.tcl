# hge_top repair after the clock trees

set ::clock_tree_built 1
source $::env(TOP_FLOW)/scenes.tcl
source $::env(TOP_FLOW)/report.tcl
source [file dirname $::env(TOP_FLOW)]/common/repair.tcl
set_wire_rc -clock -layer M5

# Time the ports from the built trees' mean arrival, and repair
repair_after_tree

write_db $::env(RESULTS_DIR)/4_cts.odb
