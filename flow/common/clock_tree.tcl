# Clock tree and repair after it

# Price the tree's wires on M5, where its trunks are routed. The platform's clock value (51 ohm/um) is a mix of
# lower layers and overstates insertion delay by about half.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage place

# Build the tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) {*}$::env(CTS_ARGS)
report_cts

# Hold the gated bank clocks to their arrival in release 2.0
if {[info exists ::env(BANK_CLOCK_TARGETS)]} {
    source $::env(FLOW_DIR)/bank_clocks.tcl
}

# Time the ports from the built tree's mean arrival, and repair
set ::clock_tree_built 1
read_modes
repair_after_tree

write_db $::env(RESULTS_DIR)/4_cts.odb
