# Slice constraints shared by all modes

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Hold the test controls at the mode's values. scan_en is left free in shift only.
set_case_analysis $scan_mode_value [get_ports scan_mode]
if {$scan_en_value ne "timed"} {
    # Hold scan_en low outside shift, so that capture and functional paths go through the D pins.
    set_case_analysis $scan_en_value [get_ports scan_en]
}
if {$ram_bypass_value ne "timed"} {
    # Hold the RAM bypass at its mode's value, because the TAP sets it before a pattern and it does not change in the mode.
    set_case_analysis $ram_bypass_value [get_ports scan_ram_bypass]
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10% because their Liberty is typical only (240 ps read access at the slow corner). The
# pattern takes the table bank of either part.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# Registered ports, 545 ps outside and 364 ps inside the 909 ps period
set outside [at_mean_arrival core_clk]
set port_budget 545

# samples and credit
set_input_delay {*}$outside -max $port_budget [get_ports {smp_valid smp_x* smp_y* smp_z* smp_slot*}]
set_input_delay {*}$outside -min 0 [get_ports {smp_valid smp_x* smp_y* smp_z* smp_slot*}]
set_output_delay {*}$outside -max $port_budget [get_ports smp_credit]
set_output_delay {*}$outside -min 0 [get_ports smp_credit]

# results
set_output_delay {*}$outside -max $port_budget [get_ports {res_valid res_slot* res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_slot* res_data*}]

# table load
set_input_delay {*}$outside -max $port_budget [get_ports {tbl_valid tbl_addr* tbl_data*}]
set_input_delay {*}$outside -min 0 [get_ports {tbl_valid tbl_addr* tbl_data*}]

# level configuration
set_input_delay {*}$outside -max $port_budget [get_ports {cfg_scale* cfg_dense* cfg_hash_log*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_scale* cfg_dense* cfg_hash_log*}]

# MBIST control and status
set_input_delay {*}$outside -max $port_budget [get_ports bist_start]
set_input_delay {*}$outside -min 0 [get_ports bist_start]
set_output_delay {*}$outside -max $port_budget [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail*}]

# synchronous reset from the top's synchronizer
set_input_delay {*}$outside -max $port_budget [get_ports core_rst]
set_input_delay {*}$outside -min 0 [get_ports core_rst]

# Scan ports, 40% of the 10 ns shift period
set scan_budget 4000
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in* scan_en scan_mode scan_ram_bypass}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en scan_mode scan_ram_bypass}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

if {$core_period < 10000} {
    # Give scan data ten core cycles in the 1.1 GHz modes, because the tester moves it only in shift at 100 MHz and every chain ends in a lockup latch that changes on the falling edge.
    set_multicycle_path -setup 10 -from [get_ports scan_in*]
    # Keep the hold check of the scan inputs at the launch edge.
    set_multicycle_path -hold 9 -from [get_ports scan_in*]
    # Give scan_out the same ten cycles as scan_in, for the same reason.
    set_multicycle_path -setup 10 -to [get_ports scan_out*]
    # Keep the hold check of the scan outputs at the launch edge.
    set_multicycle_path -hold 9 -to [get_ports scan_out*]
}
