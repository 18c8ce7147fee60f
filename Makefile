# Andermatt-HGE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

HGE_ROOT := $(CURDIR)

include tools/tools.mk
include flow/hge_slice/config.mk

# Settings of the slice flow go to its scripts as environment variables
SLICE_VARS := $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\) *[:?]\{0,1\}=.*/\1/p' flow/hge_slice/config.mk)
SLICE_ENV = $(foreach name,$(SLICE_VARS),$(name)='$($(name))')

SLICE := build/hge_slice
SLICE_FLOW := flow/hge_slice
SLICE_RTL := rtl/pkg/hge_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
SLICE_SDC := $(wildcard constraints/hge_slice/*.sdc)
SLICE_MODES := func shift capture mbist
SLICE_NETLIST := $(SLICE)/synth/hge_slice.v
SLICE_LAYOUT := $(SLICE)/layout
SLICE_PLACED_DEF := $(SLICE_LAYOUT)/3_place.def
SLICE_VIEWS := $(SLICE)/views
SLICE_IMAGE := doc/images/hge_slice_placed.png
SLICE_LOGS := $(SLICE)/logs
LAYOUT_ENV = $(SLICE_ENV) FLOW_DIR=$(SLICE_FLOW) RESULTS_DIR=$(SLICE_LAYOUT) SYNTH_NETLIST=$(SLICE_NETLIST) \
  GEOMETRY_TCL=$(SLICE)/floorplan/geometry.tcl

# Rewrite a stage's stamp only when the hash of its inputs changes, so that stages follow content, not dates.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | cut -c1-64; printf '%s\n' '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(basename $(notdir $@)): inputs changed"; fi
endef
settings = $(foreach name,$(1),$(name)=$($(name)))

FLOORPLAN_VARS := TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES ADDITIONAL_LIBS CORE_UTILIZATION CORE_ASPECT_RATIO \
  CORE_MARGIN PLACE_SITE BANK_MACRO BANK_STRIP PIN_EDGE IO_PLACER_H IO_PLACER_V MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
  TAP_CELL_NAME TAP_DISTANCE SCAN_CHAINS MAKE_TRACKS
PDN_VARS := PDN_M5_WIDTH PDN_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH
PLACE_VARS := SET_RC_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER DONT_USE_CELLS PLACE_DENSITY \
  CELL_PAD_IN_SITES_GLOBAL_PLACEMENT SETUP_SLACK_MARGIN SCAN_LOCKUP_CELL PORT_STRIP PORT_REACH

.PHONY: help FORCE ci ci-bench ci-flow signoff versions
.PHONY: hge_slice-synth hge_slice-floorplan hge_slice-pdn hge_slice-place hge_slice-views hge_slice-image
.PHONY: hge_slice-constraints hge_slice-equiv hge_slice-early hge_slice-check

help:
	@echo "ci                  bench checks and ci-flow"
	@echo "ci-flow             slice synthesis, placement, constraint checks, equivalence, early sign-off, floorplan check"
	@echo "hge_slice-synth     synthesis of the slice"
	@echo "hge_slice-floorplan outline, banks, pins, taps and scan flops"
	@echo "hge_slice-pdn       power grid"
	@echo "hge_slice-place     placement with the scan chains stitched"
	@echo "hge_slice-views     abstract LEF and timing views of the placed slice"
	@echo "hge_slice-image     picture of the placed slice"
	@echo "signoff             every sign-off configuration on what is built"
	@echo "versions            versions of the tools"

FORCE:

versions:
	@$(TOOL_VERSIONS)

# Synthesis
$(SLICE)/synth.sha: FORCE
	$(call stamp,$(SLICE_RTL) tools/synth.tcl $(SLICE_SDC),$(LIB_FILES) $(ADDITIONAL_LIBS) $(SYNTH_DONT_USE))

$(SLICE_NETLIST): $(SLICE)/synth.sha
	@mkdir -p $(SLICE_LOGS) $(@D)
	@echo "hge_slice: synthesis of $(words $(SLICE_RTL)) files"
	rm -rf $(@D)/stages
	@SYNTH_TOP=$(DESIGN_NAME) SYNTH_OUT=$(@D) SYNTH_LIBS='$(LIB_FILES) $(ADDITIONAL_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	  SYNTH_THREADS=$(THREADS) SYNTH_RTL='$(SLICE_RTL)' SYNTH_SDC=$(SDC_FILE) \
	  $(SYNTH_RUN) > $(SLICE_LOGS)/1_synth.log 2>&1 || { tail -20 $(SLICE_LOGS)/1_synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-04[02]\]' $(SLICE_LOGS)/1_synth.log || true

hge_slice-synth: $(SLICE_NETLIST)

# Floorplan: outline, banks, pins, taps and scan flops
$(SLICE)/floorplan.sha: $(SLICE_NETLIST) FORCE
	$(call stamp,$(SLICE_NETLIST) $(SLICE_FLOW)/floorplan.py $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/pins.tcl $(SLICE_FLOW)/read_design.tcl \
	  $(SLICE_FLOW)/scan_swap.tcl $(SLICE_SDC),$(call settings,$(FLOORPLAN_VARS)))

$(SLICE_LAYOUT)/2_floorplan.odb: $(SLICE)/floorplan.sha
	@mkdir -p $(SLICE_LOGS) $(@D) $(SLICE)/floorplan
	python3 $(SLICE_FLOW)/floorplan.py --netlist $(SLICE_NETLIST) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --utilization 0.$(CORE_UTILIZATION) --aspect $(CORE_ASPECT_RATIO) --margin $(CORE_MARGIN) --strip $(BANK_STRIP) \
	  --chains $(SCAN_CHAINS) --tcl $(SLICE)/floorplan/geometry.tcl --json $(SLICE)/floorplan/geometry.json
	@echo "hge_slice: floorplan"
	@$(LAYOUT_ENV) $(PNR_RUN) $(SLICE_FLOW)/floorplan.tcl > $(SLICE_LOGS)/2_1_floorplan.log 2>&1 \
	  || { tail -20 $(SLICE_LOGS)/2_1_floorplan.log; exit 1; }
	@grep -E '^floorplan:|^scan_swap:' $(SLICE_LOGS)/2_1_floorplan.log

hge_slice-floorplan: $(SLICE_LAYOUT)/2_floorplan.odb

# Power grid
$(SLICE)/pdn.sha: $(SLICE)/floorplan.sha FORCE
	$(call stamp,$< $(SLICE_FLOW)/pdn.tcl,$(call settings,$(PDN_VARS)))

$(SLICE_LAYOUT)/2_pdn.odb: $(SLICE)/pdn.sha $(SLICE_LAYOUT)/2_floorplan.odb
	@echo "hge_slice: power grid"
	@$(LAYOUT_ENV) $(PNR_RUN) $(SLICE_FLOW)/pdn.tcl > $(SLICE_LOGS)/2_2_pdn.log 2>&1 \
	  || { tail -20 $(SLICE_LOGS)/2_2_pdn.log; exit 1; }
	@echo "hge_slice: power grid built and checked"

hge_slice-pdn: $(SLICE_LAYOUT)/2_pdn.odb

# Placement with the scan chains
$(SLICE)/place.sha: $(SLICE)/pdn.sha FORCE
	$(call stamp,$< $(SLICE_FLOW)/place.tcl $(SLICE_FLOW)/scan_stitch.tcl \
	  $(SLICE_FLOW)/port_region.tcl $(SLICE_FLOW)/port_pull.tcl $(SLICE_SDC),$(call settings,$(PLACE_VARS)))

$(SLICE_PLACED_DEF): $(SLICE)/place.sha $(SLICE_LAYOUT)/2_pdn.odb
	@echo "hge_slice: placement"
	@$(LAYOUT_ENV) $(PNR_RUN) $(SLICE_FLOW)/place.tcl > $(SLICE_LOGS)/3_place.log 2>&1 \
	  || { tail -20 $(SLICE_LOGS)/3_place.log; exit 1; }
	@grep -E '^scan_stitch:|^place:' $(SLICE_LOGS)/3_place.log

hge_slice-place: $(SLICE_PLACED_DEF)

# Every mode's SDC on the placed slice: no name that matches nothing, no unconstrained endpoint
hge_slice-constraints: $(SLICE_PLACED_DEF)
	@for mode in $(SLICE_MODES); do \
	  log=$(SLICE_LOGS)/constraints_$$mode.log; \
	  $(LAYOUT_ENV) MODE_SDC=constraints/hge_slice/$$mode.sdc $(PNR_RUN) $(SLICE_FLOW)/check_constraints.tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "hge_slice: $$mode constraints FAIL"; exit 1; }; \
	  if grep -E '$(PNR_UNMATCHED)' $$log; then echo "hge_slice: $$mode SDC names what matches nothing"; exit 1; fi; \
	  echo "hge_slice: $$mode constraints pass"; \
	done

# Equivalence of the placed netlist with the RTL, scan held off
SLICE_EQUIV := $(SLICE)/equiv
hge_slice-equiv: $(SLICE_PLACED_DEF)
	rm -rf $(SLICE_EQUIV) && mkdir -p $(SLICE_EQUIV)/in
	$(call equiv_reference,$(DESIGN_NAME),$(LIB_FILES) $(ADDITIONAL_LIBS),scan_out,$(SLICE_EQUIV)/in/ref.v,$(SLICE_RTL)) \
	  > $(SLICE_LOGS)/equiv_reference.log 2>&1 || { tail -20 $(SLICE_LOGS)/equiv_reference.log; exit 1; }
	python3 $(SLICE_FLOW)/drop_ports.py --top $(DESIGN_NAME) $(SLICE_LAYOUT)/3_place.v $(SLICE_EQUIV)/in/net.v --port scan_out
	cp -r $(SLICE)/synth/stages $(SLICE_EQUIV)/in/stages
	python3 tools/equiv_job.py --top $(DESIGN_NAME) --lib $(LIB_FILES) $(ADDITIONAL_LIBS) --clock core_clk \
	  --constant scan_en=0 --ignore $(TAP_CELL_NAME) --wall 600 --threads $(THREADS) --out $(SLICE_EQUIV)/job.yaml
	cd $$(realpath $(SLICE_EQUIV)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@tail -3 $(SLICE_EQUIV)/run.log

# Early sign-off on the placed DEF
hge_slice-early: $(SLICE_PLACED_DEF)
	signoff run signoff/hge_slice.toml --early $(SLICE_PLACED_DEF)

# Floorplan and scan targets on the placed slice
hge_slice-check: $(SLICE_PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(SLICE_PLACED_DEF) --geometry $(SLICE)/floorplan/geometry.json \
	  --config $(SLICE_FLOW)/config.mk --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# Abstract and timing views, one session a corner
$(SLICE)/views.sha: $(SLICE)/place.sha FORCE
	$(call stamp,$< $(SLICE_FLOW)/views.tcl $(SLICE_SDC),$(call corner_libs,TT) $(call corner_libs,FF))

$(SLICE_VIEWS)/hge_slice.lef: $(SLICE)/views.sha $(SLICE_PLACED_DEF)
	@mkdir -p $(@D)/sdc
	for file in $(SLICE_SDC); do grep -v '^ *set_driving_cell' $$file > $(@D)/sdc/$$(basename $$file); done
	@$(foreach corner,SS TT FF,$(LAYOUT_ENV) LIB_FILES='$(call corner_libs,$(corner))' CORNER=$(corner) VIEWS_DIR=$(@D) \
	  $(PNR_RUN) $(SLICE_FLOW)/views.tcl > $(SLICE_LOGS)/views_$(corner).log 2>&1 \
	  || { tail -20 $(SLICE_LOGS)/views_$(corner).log; exit 1; };)
	@ls -l $(@D)

hge_slice-views: $(SLICE_VIEWS)/hge_slice.lef

# Picture of the placed slice
$(SLICE_IMAGE): $(SLICE_PLACED_DEF) $(SLICE_FLOW)/image.tcl
	@mkdir -p $(@D)
	@$(LAYOUT_ENV) IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(SLICE_FLOW)/image.tcl \
	  > $(SLICE_LOGS)/image.log 2>&1 || { tail -20 $(SLICE_LOGS)/image.log; exit 1; }

hge_slice-image: $(SLICE_IMAGE)

# Continuous integration
ci-bench:
	signoff run signoff/hge_slice.toml --only lock,design,bench
	if [ -f signoff/hge_top.toml ]; then signoff run signoff/hge_top.toml --only lock,design,bench; fi

ci-flow: hge_slice-place
	$(MAKE) --no-print-directory hge_slice-constraints
	$(MAKE) --no-print-directory hge_slice-equiv
	$(MAKE) --no-print-directory hge_slice-early
	$(MAKE) --no-print-directory hge_slice-check

ci: ci-bench ci-flow $(TOP_CI_TARGETS)

# Sign-off of each level on what is built so far
signoff: hge_slice-place
	status=0; \
	for config in signoff/hge_slice.toml signoff/hge_top.toml; do \
	  if [ -f $$config ]; then signoff run $$config || status=1; fi; \
	done; \
	exit $$status

-include flow/hge_top/top.mk
