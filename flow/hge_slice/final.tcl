# Slice finish

set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/report.tcl

# Fill the rows that cells left free
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the layout before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(FINAL_DIR)/hge_slice.def
write_verilog $::env(FINAL_DIR)/hge_slice.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FINAL_DIR)/hge_slice.spef
read_spef $::env(FINAL_DIR)/hge_slice.spef
report_stage final
