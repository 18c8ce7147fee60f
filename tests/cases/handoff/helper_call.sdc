# Case: a port delay that calls the helper inline, which the hand-off SDC cannot hold as a number

source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 1000 [get_ports core_clk]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 [get_ports smp_valid]
set_input_delay -clock core_clk -max [expr {400 + [mean_clock_arrival core_clk]}] [get_ports smp_ready]
