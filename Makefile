# Andermatt-HGE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

HGE_ROOT := $(CURDIR)

include tools/tools.mk
include flow/common/part.mk
include flow/$(SLICE_NAME)/config.mk
include flow/common/spares.mk

# Settings of the slice flow go to its scripts as environment variables
SLICE_VARS := $(sort $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\) *[:?]\{0,1\}=.*/\1/p' $(SLICE_CONFIGS)))
SLICE_ENV = $(foreach name,$(SLICE_VARS),$(name)='$($(name))')

SLICE := build/$(SLICE_NAME)
SLICE_FLOW := flow/hge_slice
SLICE_RTL := $(PART_SLICE_RTL)
SLICE_SDC := $(wildcard $(SDC_DIR)/*.sdc)
SLICE_MODES := func shift capture mbist
SLICE_NETLIST := $(SLICE)/synth/$(SLICE_NAME).v
SLICE_LAYOUT := $(SLICE)/layout
SLICE_PLACED_DEF := $(SLICE_LAYOUT)/3_place.def
SLICE_VIEWS := $(SLICE)/views
SLICE_IMAGE := doc/images/$(SLICE_NAME)_placed.png
SLICE_SPARES_IMAGE := doc/images/$(SLICE_NAME)_spares.png
SLICE_LOGS := $(SLICE)/logs
SLICE_REPORTS := $(SLICE)/reports
SLICE_FINAL := $(SLICE)/final
SLICE_ROUTED_IMAGE := doc/images/$(SLICE_NAME)_routed.png
LAYOUT_ENV = $(SLICE_ENV) FLOW_DIR=$(SLICE_FLOW) RESULTS_DIR=$(SLICE_LAYOUT) SYNTH_NETLIST=$(SLICE_NETLIST) \
  GEOMETRY_TCL=$(SLICE)/floorplan/geometry.tcl REPORTS_DIR=$(SLICE_REPORTS) $(PNR_HOOKS)

# Rewrite a stage's stamp only when the hash of its inputs changes, so that stages follow content, not dates.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | cut -c1-64; printf '%s\n' '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(basename $(notdir $@)): inputs changed"; fi
endef
settings = $(foreach name,$(1),$(name)=$($(name)))

FLOORPLAN_VARS := TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES ADDITIONAL_LIBS CORE_UTILIZATION CORE_ASPECT_RATIO CORE_SIZE \
  CORE_MARGIN PLACE_SITE BANK_MACRO BANK_STRIP BANK_CHANNEL PIN_EDGE IO_PLACER_H IO_PLACER_V MACRO_ROWS_HALO_X \
  MACRO_ROWS_HALO_Y TAP_CELL_NAME TAP_DISTANCE SCAN_CHAINS MAKE_TRACKS
PDN_VARS := PDN_M5_WIDTH PDN_M5_PITCH PDN_M5_OFFSET PDN_M6_WIDTH PDN_M6_PITCH PDN_CHANNEL_STRAPS PDN_BANK_STRAPS PDN_HALO_STRAPS PDN_NORTH_VDD
PLACE_VARS := SET_RC_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER DONT_USE_CELLS PLACE_DENSITY \
  CELL_PAD_IN_SITES_GLOBAL_PLACEMENT SETUP_SLACK_MARGIN SCAN_LOCKUP_CELL SCAN_PORT_BUFFER PORT_STRIP PORT_REACH \
  SPARE_MIX SPARE_SHARE SPARE_REACH SPARE_GROWTH SPARE_REACH_MARGIN SPARE_SPREAD SPARE_CLEARANCE SPARE_AVOID \
  SPARE_AVOID_DISTANCE SPARE_AVOID_MARGIN
TIMING_VARS := FAST_LIB_FILES SDC_DIR TIMING_MODES HOLD_SLACK_MARGIN
CTS_VARS := $(TIMING_VARS) CTS_ROOT_BUF CTS_BUF_LIST CTS_MAX_SKEW CTS_MAX_SLEW CTS_ARGS BANK_CLOCK_TARGETS BANK_CLOCK_LATE
ROUTE_VARS := $(TIMING_VARS) ROUTING_LAYER_ADJUSTMENT PNR_HOOKS
FINAL_VARS := FILL_CELLS KLAYOUT_TECH_FILE GDS_FILES GDS_ALLOW_EMPTY
SLICE_TIMING_TCL := $(SLICE_FLOW)/scenes.tcl $(SLICE_FLOW)/report.tcl flow/common/report.tcl $(SLICE_FLOW)/path_groups.tcl \
  flow/common/path_groups.tcl $(SLICE_SDC)
SLICE_PLACED_SCAN := $(SLICE_LAYOUT)/scan_chains.json

# Scan, cell-share and the project's own checks beside sign-off
include flow/common/clock.mk
include tools/scan.mk
include flow/common/scan.mk
include flow/common/checks.mk
include flow/common/checks_eco.mk

.PHONY: help FORCE ci ci-bench $(CI_BENCH_TARGETS) ci-flow ci-layout signoff signoff-part signoff-levels signoff-runs release
.PHONY: versions
.PHONY: hge_slice-synth hge_slice-floorplan hge_slice-pdn hge_slice-place hge_slice-views hge_slice-image
.PHONY: hge_slice-cts hge_slice-grt hge_slice-route hge_slice-eco hge_slice-final hge_slice-gds hge_slice-signoff
.PHONY: hge_slice-timing
.PHONY: hge_slice-constraints hge_slice-equiv hge_slice-early hge_slice-check own-checks-all

help:
	@echo "Every target builds the part that PART names: base (the default) or large. hge_slice_large-TARGET and"
	@echo "hge_top_large-TARGET run hge_slice-TARGET and hge_top-TARGET with PART=large."
	@echo
	@echo "ci                  ci-bench and floorplan-failures, beside ci-layout of each part on half the threads,"
	@echo "                    with each branch's log in build/ci"
	@echo "ci-bench            lock, design, bench, coverage and mutants at all four levels"
	@echo "ci-layout           ci-flow, the slice's views, early sign-off and spare and pin checks of the placed top"
	@echo "ci-flow             slice synthesis, placement, constraint checks, equivalence, early sign-off, floorplan check"
	@echo "hge_slice-synth     synthesis of the slice"
	@echo "hge_slice-floorplan outline, banks, pins, taps and scan flops"
	@echo "hge_slice-pdn       power grid"
	@echo "hge_slice-place     placement with the scan chains stitched"
	@echo "hge_slice-cts       clock tree and repair after it"
	@echo "hge_slice-grt       global route and repair on it"
	@echo "hge_slice-route     detailed route"
	@echo "hge_slice-eco       repair on extracted wires of the routed slice"
	@echo "hge_slice-final     fill, final DEF and netlist"
	@echo "hge_slice-gds       GDS of the slice"
	@echo "hge_slice-views     abstract LEF and timing views of the routed slice"
	@echo "hge_slice-image     pictures of the placed and the routed slice"
	@echo "hge_slice-timing    sign-off timing and electrical checks of the routed slice"
	@echo "hge_slice-signoff   full sign-off run of the routed slice"
	@echo "floorplan-failures  floorplan check on a bank off its M4 tracks, which must fail"
	@echo "hge_slice-scan      chain structure of the routed slice"
	@echo "hge_slice-scan-sim  shift simulation through every chain of the routed slice"
	@echo "own-checks-all      scan, cell-share, four-state reset and the other own checks"
	@echo "signoff             every level of both parts to GDS, its sign-off run, then own-checks-all, one part"
	@echo "                    after the other (PART=large or PART=base for one part)"
	@echo "handoff             GDS, LEF, Liberty, netlists, SPEF, SDC and chain file of each level in build/handoff"
	@echo "release             sign-off runs that record their figures, own checks, hand-off views, release runs"
	@echo "versions            versions of the tools"

FORCE:

versions:
	@$(TOOL_VERSIONS)

# Synthesis
$(SLICE)/synth.sha: FORCE
	$(call stamp,$(SLICE_RTL) tools/synth.tcl $(SLICE_SDC),$(LIB_FILES) $(ADDITIONAL_LIBS) $(SYNTH_DONT_USE))

$(SLICE_NETLIST): $(SLICE)/synth.sha
	@mkdir -p $(SLICE_LOGS) $(@D)
	@echo "$(SLICE_NAME): synthesis of $(words $(SLICE_RTL)) files"
	rm -rf $(@D)/stages
	@SYNTH_TOP=$(DESIGN_NAME) SYNTH_OUT=$(@D) SYNTH_LIBS='$(LIB_FILES) $(ADDITIONAL_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	  SYNTH_THREADS=$(THREADS) SYNTH_RTL='$(SLICE_RTL)' SYNTH_SDC=$(SDC_FILE) \
	  $(SYNTH_RUN) > $(SLICE_LOGS)/1_synth.log 2>&1 || { tail -20 $(SLICE_LOGS)/1_synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-04[02]\]' $(SLICE_LOGS)/1_synth.log || true

hge_slice-synth: $(SLICE_NETLIST)

# Floorplan: outline, banks, pins, taps and scan flops
$(SLICE)/floorplan.sha: $(SLICE_NETLIST) FORCE
	$(call stamp,$(SLICE_NETLIST) $(call slice_script,floorplan.py) $(call slice_script,floorplan.tcl) $(SLICE_FLOW)/pins.tcl \
	  $(SLICE_FLOW)/read_design.tcl $(SLICE_FLOW)/scan_swap.tcl $(SLICE_SDC),$(call settings,$(FLOORPLAN_VARS)))

$(SLICE_LAYOUT)/2_floorplan.odb: $(SLICE)/floorplan.sha
	@mkdir -p $(SLICE_LOGS) $(@D) $(SLICE)/floorplan
	python3 $(call slice_script,floorplan.py) --netlist $(SLICE_NETLIST) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --macro $(BANK_MACRO) --utilization 0.$(CORE_UTILIZATION) --aspect $(CORE_ASPECT_RATIO) --margin $(CORE_MARGIN) \
	  --strip $(BANK_STRIP) $(if $(BANK_CHANNEL),--channel $(BANK_CHANNEL)) --chains $(SCAN_CHAINS) \
	  $(if $(CORE_SIZE),--core-size $(CORE_SIZE)) --tcl $(SLICE)/floorplan/geometry.tcl --json $(SLICE)/floorplan/geometry.json
	@echo "$(SLICE_NAME): floorplan"
	@$(LAYOUT_ENV) $(PNR_RUN) $(call slice_script,floorplan.tcl) > $(SLICE_LOGS)/2_1_floorplan.log 2>&1 \
	  || { tail -20 $(SLICE_LOGS)/2_1_floorplan.log; exit 1; }
	@grep -E '^floorplan:|^scan_swap:' $(SLICE_LOGS)/2_1_floorplan.log

hge_slice-floorplan: $(SLICE_LAYOUT)/2_floorplan.odb

# Power grid
$(SLICE)/pdn.sha: $(SLICE)/floorplan.sha FORCE
	$(call stamp,$< $(call slice_script,pdn.tcl),$(call settings,$(PDN_VARS)))

$(SLICE_LAYOUT)/2_pdn.odb: $(SLICE)/pdn.sha $(SLICE_LAYOUT)/2_floorplan.odb
	@echo "$(SLICE_NAME): power grid"
	@$(LAYOUT_ENV) $(PNR_RUN) $(call slice_script,pdn.tcl) > $(SLICE_LOGS)/2_2_pdn.log 2>&1 \
	  || { tail -20 $(SLICE_LOGS)/2_2_pdn.log; exit 1; }
	@echo "$(SLICE_NAME): power grid built and checked"

hge_slice-pdn: $(SLICE_LAYOUT)/2_pdn.odb

# Placement with the scan chains
$(SLICE)/place.sha: $(SLICE)/pdn.sha FORCE
	$(call stamp,$< $(call slice_script,place.tcl) flow/common/scan_stitch.tcl $(SLICE_FLOW)/scan_out_buffers.tcl \
	  $(SLICE_FLOW)/port_region.tcl $(SLICE_FLOW)/port_pull.tcl flow/common/spares.tcl flow/common/spares_plan.py \
	  $(SLICE_SDC),$(call settings,$(PLACE_VARS)))

$(SLICE_PLACED_DEF): $(SLICE)/place.sha $(SLICE_LAYOUT)/2_pdn.odb
	@echo "$(SLICE_NAME): placement"
	@$(LAYOUT_ENV) SCAN_JSON=$(SLICE_PLACED_SCAN) $(call settings,$(filter-out SPARE_MIX,$(filter SPARE_%,$(PLACE_VARS)))) \
	  SPARE_MIX='$(SPARE_MIX)' SPARE_WORK=$(SLICE_LAYOUT)/spares $(PNR_RUN) $(call slice_script,place.tcl) \
	  > $(SLICE_LOGS)/3_place.log 2>&1 || { tail -20 $(SLICE_LOGS)/3_place.log; exit 1; }
	@grep -E '^scan_stitch:|^scan_out_buffers:|^place:|^spares' $(SLICE_LOGS)/3_place.log

hge_slice-place: $(SLICE_PLACED_DEF)

# Clock tree, with setup and hold repair after it
$(SLICE)/cts.sha: $(SLICE)/place.sha FORCE
	$(call stamp,$< $(call slice_script,cts.tcl) $(SLICE_FLOW)/bank_clocks.tcl $(call slice_script,cts_repair.tcl) \
	  flow/common/clock_tree.tcl flow/common/clock_mean.tcl flow/common/repair.tcl $(SLICE_TIMING_TCL),$(call settings,$(CTS_VARS)))

$(SLICE_LAYOUT)/4_cts.odb: $(SLICE)/cts.sha $(SLICE_PLACED_DEF)
	@mkdir -p $(SLICE_REPORTS)
	@echo "$(SLICE_NAME): clock tree"
	@$(LAYOUT_ENV) STAGE_INPUT=$(SLICE_LAYOUT)/3_place.odb CTS_ARGS='$(CTS_ARGS)' $(PNR_RUN) $(call slice_script,cts.tcl) \
	  > $(SLICE_LOGS)/4_cts.log 2>&1 \
	  || { tail -20 $(SLICE_LOGS)/4_cts.log; exit 1; }
	@$(LAYOUT_ENV) STAGE_INPUT=$(SLICE_LAYOUT)/4_1_cts_tree.odb $(PNR_RUN) $(call slice_script,cts_repair.tcl) \
	  >> $(SLICE_LOGS)/4_cts.log 2>&1 \
	  || { tail -20 $(SLICE_LOGS)/4_cts.log; exit 1; }
	@grep -E '^cts(_repair)?:' $(SLICE_LOGS)/4_cts.log

hge_slice-cts: $(SLICE_LAYOUT)/4_cts.odb

# Global route, with repair on the routes
$(SLICE)/grt.sha: $(SLICE)/cts.sha FORCE
	$(call stamp,$< $(call slice_script,global_route.tcl) flow/common/repair.tcl $(SLICE_TIMING_TCL),\
	  $(call settings,$(ROUTE_VARS)))

$(SLICE_LAYOUT)/5_1_grt.odb: $(SLICE)/grt.sha $(SLICE_LAYOUT)/4_cts.odb
	@echo "$(SLICE_NAME): global route"
	@$(LAYOUT_ENV) STAGE_INPUT=$(SLICE_LAYOUT)/4_cts.odb $(PNR_RUN) $(call slice_script,global_route.tcl) \
	  > $(SLICE_LOGS)/5_1_grt.log 2>&1 || { tail -20 $(SLICE_LOGS)/5_1_grt.log; exit 1; }
	@grep -E '^grt(_repair)?:' $(SLICE_LOGS)/5_1_grt.log

hge_slice-grt: $(SLICE_LAYOUT)/5_1_grt.odb

# Detailed route
$(SLICE)/route.sha: $(SLICE)/grt.sha FORCE
	$(call stamp,$< $(call slice_script,route.tcl) $(SLICE_TIMING_TCL) $(PNR_HOOK_FILES),$(call settings,$(ROUTE_VARS)))

$(SLICE_LAYOUT)/5_2_route.odb: $(SLICE)/route.sha $(SLICE_LAYOUT)/5_1_grt.odb
	@echo "$(SLICE_NAME): detailed route"
	@$(LAYOUT_ENV) STAGE_INPUT=$(SLICE_LAYOUT)/5_1_grt.odb $(PNR_RUN) $(call slice_script,route.tcl) \
	  > $(SLICE_LOGS)/5_2_route.log 2>&1 || { tail -20 $(SLICE_LOGS)/5_2_route.log; exit 1; }
	@grep -E '^route:' $(SLICE_LOGS)/5_2_route.log

hge_slice-route: $(SLICE_LAYOUT)/5_2_route.odb

# ECO on the routed database
$(SLICE)/eco.sha: $(SLICE)/route.sha FORCE
	$(call stamp,$< $(call slice_script,eco.tcl) flow/common/repair.tcl $(SLICE_TIMING_TCL) $(PNR_HOOK_FILES),\
	  $(call settings,$(ROUTE_VARS)))

$(SLICE_LAYOUT)/5_3_eco.odb: $(SLICE)/eco.sha $(SLICE_LAYOUT)/5_2_route.odb
	@echo "$(SLICE_NAME): ECO on the routed slice"
	@$(LAYOUT_ENV) STAGE_INPUT=$(SLICE_LAYOUT)/5_2_route.odb $(PNR_RUN) $(call slice_script,eco.tcl) \
	  > $(SLICE_LOGS)/5_3_eco.log 2>&1 || { tail -20 $(SLICE_LOGS)/5_3_eco.log; exit 1; }
	@grep -E '^eco:' $(SLICE_LOGS)/5_3_eco.log

hge_slice-eco: $(SLICE_LAYOUT)/5_3_eco.odb

# Fill, final database, DEF and netlist
$(SLICE)/final.sha: $(SLICE)/eco.sha FORCE
	$(call stamp,$< $(call slice_script,final.tcl) $(SLICE_TIMING_TCL),$(call settings,$(FINAL_VARS)))

# The same step writes the chain description that is handed off with the layout.
$(SLICE_FINAL)/$(SLICE_NAME).def $(SLICE_SCAN_JSON) &: $(SLICE)/final.sha $(SLICE_LAYOUT)/5_3_eco.odb
	@mkdir -p $(SLICE_FINAL)
	@echo "$(SLICE_NAME): fill and final layout"
	@$(LAYOUT_ENV) STAGE_INPUT=$(SLICE_LAYOUT)/5_3_eco.odb FINAL_DIR=$(SLICE_FINAL) SCAN_JSON=$(SLICE_PLACED_SCAN) \
	  SCAN_FINAL_JSON=$(SLICE_SCAN_JSON) $(PNR_RUN) $(call slice_script,final.tcl) \
	  > $(SLICE_LOGS)/6_final.log 2>&1 || { tail -20 $(SLICE_LOGS)/6_final.log; exit 1; }
	@grep -E '^final:' $(SLICE_LOGS)/6_final.log

hge_slice-final: $(SLICE_FINAL)/$(SLICE_NAME).def $(SLICE_SCAN_JSON)

# GDS merge in KLayout, with the banks as empty cells
$(SLICE_FINAL)/$(SLICE_NAME).gds: $(SLICE_FINAL)/$(SLICE_NAME).def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) --output $(@D)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(@D) > $(SLICE_LOGS)/6_gds.log 2>&1
	cd $(@D) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(SLICE_NAME).def \
	  -rd in_files='$(GDS_FILES)' -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt -rd out_file=$(SLICE_NAME).gds \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(abspath $(SLICE_LOGS))/6_gds.log 2>&1 || { tail -20 $(abspath $(SLICE_LOGS))/6_gds.log; exit 1; }
	@if grep -E '^\[ERROR\]' $(SLICE_LOGS)/6_gds.log; then rm -f $@; exit 1; fi
	@ls -l $@

hge_slice-gds: $(SLICE_FINAL)/$(SLICE_NAME).gds

# Every mode's SDC on the placed slice: no name that matches nothing, no unconstrained endpoint
hge_slice-constraints: $(SLICE_PLACED_DEF)
	@for mode in $(SLICE_MODES); do \
	  log=$(SLICE_LOGS)/constraints_$$mode.log; \
	  $(LAYOUT_ENV) MODE_SDC=$(SDC_DIR)/$$mode.sdc $(PNR_RUN) $(SLICE_FLOW)/check_constraints.tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "$(SLICE_NAME): $$mode constraints FAIL"; exit 1; }; \
	  if grep -E '$(PNR_UNMATCHED)' $$log; then echo "$(SLICE_NAME): $$mode SDC names what matches nothing"; exit 1; fi; \
	  echo "$(SLICE_NAME): $$mode constraints pass"; \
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
	signoff run signoff/$(SLICE_NAME).toml --early $(SLICE_PLACED_DEF) -j $(THREADS) \
	  --out build/signoff/$(PART_SIGNOFF_PREFIX)slice_early

# Floorplan, scan and spare-cell targets on the placed slice
hge_slice-check: $(SLICE_PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(SLICE_PLACED_DEF) --geometry $(SLICE)/floorplan/geometry.json \
	  --config $(SLICE_CONFIGS) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
	$(CHECK_SPARES_PLACED) --def $(SLICE_PLACED_DEF) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# The floorplan check on its bad input, a large slice whose first south bank is flipped about the X axis with its
# origin on the 48 nm grid, so that its pins fall between the M4 tracks. The other flipped banks stand 24 nm above
# that grid and pass.
FLOORPLAN_CASES := tests/cases/check_floorplan

.PHONY: floorplan-failures
floorplan-failures:
	$(call expect_failure,floorplan_bank_off_track,FAIL  macro g_bank\[0\].sram.macro S at 20.034 1.104: 0 of 267;\
	  macro g_bank\[1\].sram.macro FS at 48.762 1.080: 267 of 267 signal pins,\
	  python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASES)/bank_off_track.def \
	  --geometry $(FLOORPLAN_CASES)/bank_off_track.json --config flow/hge_slice/config.mk flow/hge_slice_large/config.mk \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef)
	@echo "floorplan-failures: the floorplan check failed on its bad input"

# Abstract and timing views of the routed slice, one session a corner
$(SLICE)/views.sha: $(SLICE)/final.sha FORCE
	$(call stamp,$< $(call slice_script,views.tcl) $(SLICE_SDC),$(call corner_libs,TT) $(call corner_libs,FF) $(RCX_RULES))

$(SLICE_VIEWS)/$(SLICE_NAME).lef: $(SLICE)/views.sha $(SLICE_FINAL)/$(SLICE_NAME).def
	@mkdir -p $(@D)/sdc
	for file in $(SLICE_SDC); do grep -v '^ *set_driving_cell' $$file > $(@D)/sdc/$$(basename $$file); done
	@$(foreach corner,SS TT FF,$(LAYOUT_ENV) LIB_FILES='$(call corner_libs,$(corner))' CORNER=$(corner) VIEWS_DIR=$(@D) \
	  $(PNR_RUN) $(call slice_script,views.tcl) > $(SLICE_LOGS)/views_$(corner).log 2>&1 \
	  || { tail -20 $(SLICE_LOGS)/views_$(corner).log; exit 1; };)
	@ls -l $(@D)

hge_slice-views: $(SLICE_VIEWS)/$(SLICE_NAME).lef

# Pictures of the placed and the routed slice
$(SLICE_IMAGE) $(SLICE_SPARES_IMAGE) &: $(SLICE_PLACED_DEF) $(SLICE_FLOW)/image.tcl flow/common/spares_image.tcl
	@mkdir -p $(@D)
	@$(LAYOUT_ENV) LAYOUT_DEF=$(SLICE_PLACED_DEF) IMAGE=$(SLICE_IMAGE) SPARES_IMAGE=$(SLICE_SPARES_IMAGE) SPARES_RESOLUTION=0.15 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init \
	  $(SLICE_FLOW)/image.tcl > $(SLICE_LOGS)/image.log 2>&1 || { tail -20 $(SLICE_LOGS)/image.log; exit 1; }

$(SLICE_ROUTED_IMAGE): $(SLICE_FINAL)/$(SLICE_NAME).def $(SLICE_FLOW)/image.tcl
	@mkdir -p $(@D)
	@$(LAYOUT_ENV) LAYOUT_DEF=$(SLICE_FINAL)/$(SLICE_NAME).def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init \
	  $(SLICE_FLOW)/image.tcl > $(SLICE_LOGS)/image_routed.log 2>&1 || { tail -20 $(SLICE_LOGS)/image_routed.log; exit 1; }

hge_slice-image: $(SLICE_IMAGE) $(SLICE_SPARES_IMAGE) $(SLICE_ROUTED_IMAGE)

# Sign-off of the routed slice, and its timing alone between layouts
hge_slice-signoff: $(SLICE_FINAL)/$(SLICE_NAME).gds
	signoff run signoff/$(SLICE_NAME).toml -j $(THREADS) --out build/signoff/$(SLICE_NAME)_full

hge_slice-timing: $(SLICE_FINAL)/$(SLICE_NAME).def
	signoff run signoff/$(SLICE_NAME).toml -j $(THREADS) --only slack,electrical \
	  --out build/signoff/$(PART_SIGNOFF_PREFIX)slice_timing

# Continuous integration
# The bench checks of all four levels run in one branch, and each part's layout steps in a branch of their own. The
# top is read in a make of its own once the slice views exist, because its rules take the views' paths when they
# are parsed.
CI_LEVELS := hge_slice hge_top hge_slice_large hge_top_large
CI_CHECKS := lock,design,bench,coverage,mutants
CI_BENCH_CORES ?= 3
CI_LAYOUT_THREADS := $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))
CI_LOGS := build/ci
CI_BENCH_TARGETS := $(addprefix ci-bench-,$(CI_LEVELS))

$(CI_BENCH_TARGETS): ci-bench-%:
	signoff run signoff/$*.toml --only $(CI_CHECKS) -j $(CI_BENCH_CORES) --out build/signoff/ci_$*

ci-bench: $(CI_BENCH_TARGETS)

ci-flow: hge_slice-place
	$(MAKE) --no-print-directory hge_slice-constraints
	$(MAKE) --no-print-directory hge_slice-equiv
	$(MAKE) --no-print-directory hge_slice-early
	$(MAKE) --no-print-directory hge_slice-check

ci-layout: ci-flow
	$(MAKE) --no-print-directory hge_slice-views
	$(MAKE) --no-print-directory hge_top-ci

# Start each layout branch with MAKEFLAGS cleared to keep it outside this make's job server, which the stock flow
# must not share. Placement depends on the thread count, and CI's layouts therefore differ from the release layouts.
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@branch() { \
	  name=$$1; shift; \
	  { start=$$(date +%s); "$$@" > $(CI_LOGS)/$$name.log 2>&1; status=$$?; \
	    echo "$$status $$(( $$(date +%s) - start ))" > $(CI_LOGS)/$$name.status; } & \
	}; \
	echo "ci: bench checks of $(CI_LEVELS) and floorplan-failures, $(CI_BENCH_CORES) cores a level"; \
	branch bench $(MAKE) --no-print-directory -j 5 -O floorplan-failures ci-bench; \
	for part in $(PARTS); do \
	  echo "ci: layout steps of the $$part part on $(CI_LAYOUT_THREADS) threads"; \
	  branch layout_$$part env MAKEFLAGS= MFLAGS= $(MAKE) --no-print-directory -j 1 PART=$$part \
	    THREADS=$(CI_LAYOUT_THREADS) ci-layout; \
	done; \
	wait; \
	failed=0; \
	for name in bench $(addprefix layout_,$(PARTS)); do \
	  echo; echo "ci: ---- $$name ($(CI_LOGS)/$$name.log) ----"; cat $(CI_LOGS)/$$name.log; \
	done; \
	echo; \
	for name in bench $(addprefix layout_,$(PARTS)); do \
	  read status seconds < $(CI_LOGS)/$$name.status || { status=missing; seconds=0; }; \
	  echo "ci: $$name exit $$status after $$seconds s"; \
	  [ "$$status" = 0 ] || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "ci: PASS"; else echo "ci: FAIL"; fi; \
	exit $$failed

include flow/hge_top/top.mk
include flow/hge_top_eco/eco.mk
include flow/common/handoff.mk
include flow/common/masks.mk
include flow/common/groups.mk

# Scan, cell-share and reset checks of both levels and the own checks, each run also after one has failed
OWN_CHECKS := hge_slice-scan hge_slice-scan-sim hge_slice-cells hge_top-scan hge_top-scan-sim hge_top-cells \
  hge_top-fourstate hge_top-fourstate-netlist own-checks

own-checks-all:
	@status=0; \
	for target in $(OWN_CHECKS); do \
	  echo "own-checks-all: $$target"; \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "own-checks-all: $$target FAIL"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "own-checks-all: PASS"; else echo "own-checks-all: FAIL"; fi; \
	exit $$status

# Sign-off of every level, then the own checks, failing when any of them fails or a configuration is missing
SIGNOFF_CONFIGS := signoff/$(SLICE_NAME).toml signoff/$(TOP_NAME).toml
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_ARGS ?=

# The parts run one after the other, because a whole top run took up to about 30 GB and two side by side have run out
# of memory. PART on the command line narrows the run to that part.
SIGNOFF_PARTS ?= $(if $(filter command line,$(origin PART)),$(PART),$(PARTS))

signoff:
	status=0; \
	for part in $(SIGNOFF_PARTS); do \
	  echo "signoff: part $$part"; \
	  $(MAKE) --no-print-directory PART=$$part signoff-part || status=1; \
	done; \
	exit $$status

signoff-part: hge_slice-gds hge_slice-views $(SLICE_SCAN_JSON) $(TOP_FINAL)/$(TOP_NAME).gds
	$(MAKE) --no-print-directory signoff-levels

signoff-levels:
	status=0; \
	$(MAKE) --no-print-directory signoff-runs || status=1; \
	$(MAKE) --no-print-directory own-checks-all || status=1; \
	exit $$status

# The slice runs first, because the top's level check reads its run. The other levels then run side by side, unless the
# runs record their figures, since two runs would write runs/signoff.csv at once.
signoff-runs:
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  if [ ! -f $$config ]; then echo "signoff: $$config is missing"; status=1; fi; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	signoff run $(firstword $(SIGNOFF_CONFIGS)) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	mkdir -p build/signoff; \
	for config in $(wordlist 2,$(words $(SIGNOFF_CONFIGS)),$(SIGNOFF_CONFIGS)); do \
	  log=build/signoff/$$(basename $$config .toml).log; \
	  if echo '$(SIGNOFF_ARGS)' | grep -q -- --record; then \
	    signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $$log || status=1; \
	  else \
	    signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $$log 2>&1 & \
	  fi; \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for config in $(wordlist 2,$(words $(SIGNOFF_CONFIGS)),$(SIGNOFF_CONFIGS)); do \
	  echo "signoff: $$config"; grep -v '^ *note:' build/signoff/$$(basename $$config .toml).log; \
	done; \
	exit $$status

# Release from a checkout equal to its commit. The sign-off runs record their figures in runs/signoff.csv, which is
# set aside while the own checks and the hand-off views are built, so that every result file and manifest names
# the clean commit. The release runs then judge the recorded figures.
RELEASE_RECORD := build/release/signoff.csv

release: hge_slice-gds hge_slice-views $(SLICE_SCAN_JSON) $(TOP_FINAL)/$(TOP_NAME).gds
	@if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then \
	  echo "release: the checkout differs from its commit"; git status --short --untracked-files=no; exit 1; fi
	$(MAKE) --no-print-directory signoff-runs SIGNOFF_ARGS=--record
	mkdir -p $(dir $(RELEASE_RECORD))
	cp runs/signoff.csv $(RELEASE_RECORD)
	git checkout -- runs/signoff.csv
	$(MAKE) --no-print-directory own-checks-all
	$(MAKE) --no-print-directory groups-reports
	$(MAKE) --no-print-directory handoff
	cp $(RELEASE_RECORD) runs/signoff.csv
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run $$config --release -j $(SIGNOFF_JOBS) --out build/signoff/$$(basename $$config .toml)_release \
	    > build/release/$$(basename $$config .toml).log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do tail -1 build/release/$$(basename $$config .toml).log; done; \
	exit $$status
