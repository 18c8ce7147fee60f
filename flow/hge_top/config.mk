# hge_top layout settings

HGE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_NAME ?= hge_top
HGE_SLICE_NAME ?= hge_slice
TOP_BUILD := $(HGE_ROOT)/build/$(TOP_NAME)
TOP_FLOW := $(HGE_ROOT)/flow/hge_top

export DESIGN_NAME = $(TOP_NAME)
export DESIGN_NICKNAME = $(TOP_NAME)
export HGE_SLICE_NAME
export PLATFORM = asap7

# synthesis
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/$(TOP_NAME).v
export SDC_FILE = $(HGE_ROOT)/constraints/hge_top/func.sdc
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# slices and reorder-buffer macros
HGE_SLICE_LEF ?= $(HGE_ROOT)/build/$(HGE_SLICE_NAME)/views/$(HGE_SLICE_NAME).lef
HGE_SLICE_LIB ?= $(HGE_ROOT)/build/$(HGE_SLICE_NAME)/views/$(HGE_SLICE_NAME)_ss.lib
export ADDITIONAL_LEFS = $(HGE_SLICE_LEF) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(HGE_SLICE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
-include $(TOP_BUILD)/floorplan/geometry.mk
export HGE_TOP_GEOMETRY = $(TOP_BUILD)/floorplan/geometry.tcl
export HGE_TOP_STRAPS = $(TOP_BUILD)/floorplan/straps.tcl
export HGE_TOP_FLOW = $(TOP_FLOW)
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# The LVS well check counts as taps only the masters that the top places, so the top places the slice's tap
# master to let the slices' own taps count.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# scan: flops swapped after the floorplan, chains stitched once the pins and cells are placed
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(HGE_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = 12
export SCAN_FIRST_CHAIN = 64
export SCAN_SKIP_CLOCKS = tck
export SCAN_SYNC_FIRST_STAGE = *.stage*
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_JSON = $(TOP_BUILD)/scan_chains.json

# pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_report.tcl

# spare cells, placed once the cells are legal
include $(HGE_ROOT)/flow/common/spares.mk
export SPARE_MIX SPARE_SHARE SPARE_REACH SPARE_GROWTH SPARE_REACH_MARGIN SPARE_SPREAD SPARE_CLEARANCE SPARE_AVOID \
  SPARE_AVOID_DISTANCE SPARE_AVOID_MARGIN
export SPARE_WORK = $(TOP_BUILD)/spares

# M8 and M9 carry no resistance in the platform, which stops the final drop analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
