# hge_top_large setup repair before legalization

# Repair setup on the placed cells before they are legalized. The placer's buffer trees on the sample handshake
# leave loads behind buffers up to 85 um away in this taller die, which the repair after the clock trees would
# mend too late for the placement to be judged.

# Read the wire values and the barred cells here, because the hook runs before the stage reads them. Without the
# list a delay cell went onto a scan input and stopped the chain-head script, which follows buffers only.
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Leave the scan ports out of this session's repair. The lockup latches at the chain heads are placed after this
# step, so a scan input that enters a fabric_clk flop would read 3.3 ns short and be buffered for nothing.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

repair_timing -setup -setup_margin 0 -repair_tns 100
