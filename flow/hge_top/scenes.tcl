# hge_top timing scenes

# Read the kit at both corners. The reorder-buffer macro has a typical view alone, and it serves both.
define_corners func_ss func_ff
set corner_libs [dict create ss $::env(SLOW_LIB_FILES) ff $::env(FAST_LIB_FILES)]
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner func_$corner $lib
  }
}
read_db $::env(STAGE_INPUT)

# Read the modes. mbist holds the same constraints as func, so func stands for both.
set timing_modes {func shift capture}
proc read_modes {} {
  foreach mode $::timing_modes {
    read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
  }
}
read_modes
foreach mode [lrange $timing_modes 1 end] {
  dict for {corner libs} $corner_libs {
    define_scene ${mode}_$corner -mode $mode -liberty $libs
  }
}

source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE_CELLS)

# Path groups of the stage reports
source $::env(TOP_FLOW)/path_groups.tcl
