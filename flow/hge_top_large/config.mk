# hge_top_large layout settings

include $(dir $(lastword $(MAKEFILE_LIST)))../hge_top/config.mk

# pins: placed from the data flow, since the large part is a new macro with no committed pin placement
export PRE_IO_PLACEMENT_TCL = $(HGE_ROOT)/flow/hge_top_large/pins.tcl

# placement: setup repair ahead of legalization
export PRE_DETAIL_PLACE_TCL = $(HGE_ROOT)/flow/hge_top_large/place_repair.tcl
