# hge_top scan shift mode

source /opt/signoff/sdc.tcl

# core_clk and fabric_clk
# The tester drives both from one 100 MHz source in shift, so they are created alike and timed together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# tck
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 200 [get_clocks tck]
set_clock_uncertainty -hold 20 [get_clocks tck]

# Hold scan_mode high and leave scan_en free, so that both the shift and the capture edge are timed.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The reorder-buffer macro has only a typical view, so it takes 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# sample stream
set core_outside [at_mean_arrival core_clk]
set sample_in [get_ports {smp_valid smp_x[*] smp_y[*] smp_z[*] smp_tag[*]}]
set_input_delay {*}$core_outside -max 400 $sample_in
set_input_delay {*}$core_outside -min 0 $sample_in
set_output_delay {*}$core_outside -max 400 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports smp_ready]

# feature vectors
set feature_out [get_ports {feat_valid feat_data[*] feat_tag[*]}]
set_input_delay {*}$core_outside -max 550 [get_ports feat_ready]
set_input_delay {*}$core_outside -min 0 [get_ports feat_ready]
set_output_delay {*}$core_outside -max 550 $feature_out
set_output_delay {*}$core_outside -min 0 $feature_out

# table load
set table_in [get_ports {tbl_valid tbl_addr[*] tbl_data[*]}]
set_input_delay {*}$core_outside -max 500 $table_in
set_input_delay {*}$core_outside -min 0 $table_in
set_output_delay {*}$core_outside -max 500 [get_ports tbl_ready]
set_output_delay {*}$core_outside -min 0 [get_ports tbl_ready]

# AHB-Lite
set fabric_outside [at_mean_arrival fabric_clk]
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_in
set_input_delay {*}$fabric_outside -min 0 $ahb_in
set_output_delay {*}$fabric_outside -max 1000 $ahb_out
set_output_delay {*}$fabric_outside -min 0 $ahb_out

# TAP
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# scan data
set scan_data_in [get_ports {scan_in[*]}]
set scan_data_out [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 4000 $scan_data_in
set_input_delay {*}$core_outside -min 0 $scan_data_in
set_output_delay {*}$core_outside -max 4000 $scan_data_out
set_output_delay {*}$core_outside -min 0 $scan_data_out
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# resets
set_input_delay {*}$core_outside -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside -max 4000 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]

# trst_n clears the TAP asynchronously and has no clock of its own, so it is bounded at one core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# tck is asynchronous to the tester clock. Every crossing passes a synchronizer, so its data path is bounded at
# one core_clk period of the functional modes.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_max_delay 909 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]

# Drop hold on the same crossings, whose receiving flops sample at an unrelated edge anyway.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
