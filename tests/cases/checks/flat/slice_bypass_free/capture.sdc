# Slice constraints, scan capture mode, for a flat run that must fail

set core_period 1000
set scan_mode_value 1
set scan_en_value 0
set ram_bypass_value 1
source [file join [file dirname [info script]] common.sdc]
