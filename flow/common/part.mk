# Part selection

# PART chooses the part that every target builds. The base part is release 2.1 with fakeram_256x64 banks, and the
# large part has fakeram_256x128 banks. Each part's levels, RTL and build folders are its own, so that the two can
# build side by side in separate make processes.
PART ?= base
PARTS := base large
ifeq ($(filter $(PART),$(PARTS)),)
$(error PART is one of $(PARTS), not '$(PART)')
endif

# Level names and the suffix of the part's own folders
PART_SUFFIX := $(if $(filter large,$(PART)),_large)
SLICE_NAME := hge_slice$(PART_SUFFIX)
TOP_NAME := hge_top$(PART_SUFFIX)

# RTL: the part's package, the shared units, and the files that only the large part has. The large slice's own
# top is read for the slice alone, because the top takes the slice from its Liberty view.
PART_PACKAGE := rtl/pkg/hge_pkg$(PART_SUFFIX).sv
PART_ONLY_RTL := $(if $(PART_SUFFIX),$(sort $(wildcard rtl/large/*.sv)))
PART_SLICE_RTL := $(PART_PACKAGE) $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv)) $(PART_ONLY_RTL)
PART_TOP_RTL := $(PART_PACKAGE) $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) \
  $(filter-out rtl/large/$(SLICE_NAME).sv,$(PART_ONLY_RTL))

# Simulation models of the macros
PART_MODELS := $(sort $(wildcard rtl/models$(if $(PART_SUFFIX),/large)/*.sv))

# Slice layout settings, the part's own on top of the base part's
SLICE_CONFIGS := flow/hge_slice/config.mk $(if $(PART_SUFFIX),flow/$(SLICE_NAME)/config.mk)

# Scripts of the slice flow, the part's own where it has one
slice_script = $(firstword $(wildcard flow/$(SLICE_NAME)/$(1)) flow/hge_slice/$(1))

# Folders of the scan, check and hand-off work, and the prefix of the sign-off runs' own output folders
PART_SCAN := build/scan$(PART_SUFFIX)
PART_CHECKS := build/checks$(PART_SUFFIX)
PART_REPORTS := build/reports$(PART_SUFFIX)
PART_HANDOFF := build/handoff$(PART_SUFFIX)
PART_SIGNOFF_PREFIX := $(if $(PART_SUFFIX),large_)

# Level targets of the large part, by the level's own name
.PHONY: FORCE_PART
FORCE_PART:

hge_slice_large-%: FORCE_PART
	$(MAKE) --no-print-directory PART=large hge_slice-$*

hge_top_large-%: FORCE_PART
	$(MAKE) --no-print-directory PART=large hge_top-$*
