# hge_top finish

set ::clock_tree_built 1
source $::env(TOP_FLOW)/scenes.tcl
source $::env(TOP_FLOW)/report.tcl

# Fill the rows that cells left free
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the layout before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(FINAL_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(FINAL_DIR)/$::env(DESIGN_NAME).v

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage final
