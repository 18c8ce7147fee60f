# Slice constraints, functional mode

set core_period 909
set scan_mode_value 0
set scan_en_value 0
set ram_bypass_value 0
source [file join [file dirname [info script]] common.sdc]
