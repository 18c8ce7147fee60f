# Slice timing scenes

# Read the kit at both corners. The banks have a typical view alone, and it serves both.
define_corners func_ss func_ff
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set corner_libs [dict create \
    ss [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    ff [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        read_liberty -corner func_$corner $lib
    }
}
read_db $::env(STAGE_INPUT)

# Read the modes. mbist holds the same case values as func, so func stands for both.
proc read_modes {} {
    foreach mode $::env(TIMING_MODES) {
        read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
    }
}
read_modes
foreach mode [lrange $::env(TIMING_MODES) 1 end] {
    dict for {corner libs} $corner_libs {
        define_scene ${mode}_$corner -mode $mode -liberty $libs
    }
}
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Path groups of the stage reports
source $::env(FLOW_DIR)/path_groups.tcl
