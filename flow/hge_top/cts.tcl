# hge_top clock trees

source $::env(TOP_FLOW)/scenes.tcl
source $::env(TOP_FLOW)/report.tcl
source [file dirname $::env(TOP_FLOW)]/common/repair.tcl

# Buffer the scan outputs. The stitch drives each scan_out straight from its end latch and marks the latch
# dont_touch, so no repair step adds the buffer that every switching port needs. The mark is lifted for the insert.
set buffered 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} continue
  regexp {\[(\d+)\]} [$bterm getName] -> chain
  set net [$bterm getNet]
  set latch [[lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
  $latch setDoNotTouch 0
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
    -buffer_name scan_out_buffer_$chain -net_name scan_out_net_$chain
  $latch setDoNotTouch 1
  incr buffered
}
puts "cts: $buffered scan outputs buffered"

# Price the tree's wires on M5, where its trunks are routed. The platform's clock value (51 ohm/um) is a mix of
# lower layers and overstates insertion delay by about half.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage place

# Build the trees, balanced against the slices' own insertion delay from their timing views
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) {*}$::env(CTS_ARGS)
report_cts

# Save the trees for their repair in a session of its own. Read again here, the port budgets would count from a
# RAM-bypass register, which only the test modes clock, and every port path would look 0.4 ns early in func.
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
