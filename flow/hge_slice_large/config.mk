# hge_slice_large layout settings

include flow/hge_slice/config.mk

DESIGN_NAME = hge_slice_large

# banks
ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
BANK_MACRO = fakeram_256x128

# floorplan
# Size the core from the synthesized area until the large part's RTL is frozen.
CORE_SIZE =
BANK_CHANNEL = 12

# power grid
# Leave the channels to the core grid's straps. Extra strap pairs there took the vertical tracks that the read data
# of the two banks facing a channel need, and global routing overflowed.
PDN_CHANNEL_STRAPS = 0

# clock tree
# Leave out the bank clock step, because the part has no arrival targets before its first routed layout.
BANK_CLOCK_TARGETS =
