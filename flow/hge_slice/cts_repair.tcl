# Slice repair after the clock tree

set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/report.tcl
source [file dirname $::env(FLOW_DIR)]/common/repair.tcl
set_wire_rc -clock -layer M5

# Time the ports from the built tree's mean arrival, and repair
repair_after_tree

write_db $::env(RESULTS_DIR)/4_cts.odb
