# Slice constraints holding a port that the slice lacks

set_case_analysis 0 [get_ports scan_test_mode]
