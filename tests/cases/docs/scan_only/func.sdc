# Clock and scan budgets of the scan-only top
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay -clock core_clk -max 400 [get_ports {scan_in[*] scan_en}]
set_output_delay -clock core_clk -max 400 [get_ports {scan_out[*]}]
