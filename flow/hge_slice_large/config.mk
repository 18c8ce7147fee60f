# hge_slice_large layout settings

include flow/hge_slice/config.mk

DESIGN_NAME = hge_slice_large

# banks
ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
BANK_MACRO = fakeram_256x128

# floorplan
# Core of the outline frozen with the large part's RTL, 115.83 x 229.77 um die, which the large top's outline and pins
# follow
CORE_SIZE = 113.778 227.61
BANK_CHANNEL = 12

# power grid
# Leave the channels to the core grid's straps. Extra strap pairs there took the vertical tracks that the read data
# of the two banks facing a channel need, and global routing overflowed.
PDN_CHANNEL_STRAPS = 0
# Shift the core straps 1.1 um east, so that the rows of each channel hold two strap pairs. At 0.3 um the pairs
# beside the second channel fall in the banks' halos, which have no rows, and its clock gates reached the single
# pair left 4.5 um away along the followpin rails.
PDN_M5_OFFSET = 1.4
PDN_BANK_STRAPS = 1
PDN_HALO_STRAPS = 1
PDN_NORTH_VDD = 1

# clock tree
# Leave out the bank clock step, because the part has no arrival targets before its first routed layout.
BANK_CLOCK_TARGETS =
