# Clock tree

# Price the tree's wires on M5, where its trunks are routed. The platform's clock value (51 ohm/um) is a mix of
# lower layers and overstates insertion delay by about half.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage place

# Build the tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) {*}$::env(CTS_ARGS)
report_cts

# Hold the gated bank clocks to their targets, where the part has them
if {[info exists ::env(BANK_CLOCK_TARGETS)] && $::env(BANK_CLOCK_TARGETS) ne ""} {
    source $::env(FLOW_DIR)/bank_clocks.tcl
}

# Save the tree for its repair in a session of its own. Read again here, where every mode's scenes exist, the port
# budgets could count from a RAM-bypass register, which only the test modes clock, and every func port path would
# look about 180 ps off.
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
