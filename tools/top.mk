# Tools of the top level

ifndef SYNTH_RUN
include $(HGE_ROOT)/tools/tools.mk
endif

# place and route for the stock flow's stages and the top's own scripts
TOP_PNR := $(shell command -v laypnr)
TOP_ORFS_TOOLS := OPENROAD_EXE=$(TOP_PNR)
