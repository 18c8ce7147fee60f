# Slice constraints, scan capture mode

set core_period 909
set scan_mode_value 1
set scan_en_value 0
set ram_bypass_value 1
source [file join [file dirname [info script]] common.sdc]
