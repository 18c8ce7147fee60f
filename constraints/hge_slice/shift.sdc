# Slice constraints, scan shift mode

set core_period 10000
set scan_mode_value 1
set scan_en_value timed
set ram_bypass_value 1
source [file join [file dirname [info script]] common.sdc]
