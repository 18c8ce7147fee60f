# Tools of the top level

ifndef SYNTH_RUN
include $(HGE_ROOT)/tools/tools.mk
endif

# place and route for the stock flow's stages and the top's own scripts
TOP_PNR := $(shell command -v laypnr)
TOP_ORFS_TOOLS := OPENROAD_EXE=$(TOP_PNR) PRE_FLOORPLAN_TCL=$(HGE_ROOT)/tools/hooks/top_repair_settings.tcl

# Hooks that the layout stamps follow
TOP_PNR_HOOK_FILES := tools/hooks/top_repair_settings.tcl

# Hold repair after global routing pads only the ends that miss the margin
TOP_HOLD_REPAIR_ARGS := -hold_missed_only

# Tree builder's own limits: skew in ps across each clock's sinks, slew in ps at the register clock pins
TOP_CTS_ARGS := -max_skew 30 -max_slew 45

# ECO hooks: the router's session that follows edits, which keeps the unchanged parts of the changed nets' wires
ECO_PNR_HOOK_FILES := tools/hooks/eco_start.tcl tools/hooks/eco_route.tcl
ECO_PNR_HOOKS := ECO_START_TCL=tools/hooks/eco_start.tcl ECO_ROUTE_TCL=tools/hooks/eco_route.tcl
