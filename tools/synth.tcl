# Slice synthesis

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)

# Read the SS libraries, standard cells first for the units, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Keep every register of the RTL, in its own polarity, so that the sign-off RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read and link the RTL
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir [file dirname $::env(SYNTH_SDC)] -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build the netlist
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# Report
report_cell_usage -flat
report_design_area
report_checks -path_count 5
report_wns
report_tns
