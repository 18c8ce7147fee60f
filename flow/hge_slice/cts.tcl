# Slice clock tree

source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/report.tcl
source [file dirname $::env(FLOW_DIR)]/common/repair.tcl

# Build the tree
source [file dirname $::env(FLOW_DIR)]/common/clock_tree.tcl
