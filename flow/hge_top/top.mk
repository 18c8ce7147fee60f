# hge_top targets

TOP_MAKEFILE_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
HGE_ROOT ?= $(abspath $(TOP_MAKEFILE_DIR)/../..)
TOP_BUILD := $(HGE_ROOT)/build/$(TOP_NAME)
TOP_FLOW := $(HGE_ROOT)/flow/hge_top
TOP_CONFIG := $(HGE_ROOT)/flow/$(TOP_NAME)/config.mk

include $(HGE_ROOT)/tools/top.mk

TOP_THREADS ?= $(THREADS)
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
top_libs = $(foreach vt,LVT RVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,\
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))
TOP_LIBS := $(call top_libs,SS)
TOP_ROB_LIB := $(TOP_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
TOP_ROB_LEF := $(TOP_PLATFORM)/lef/fakeregfile_64x64.lef

# Scan flops and lockup latches come after the floorplan. The TAP keeps its asynchronous-reset and falling-edge flops.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DHL* DLL* SDFL* SDFH*

# The slice's files, by absolute path so that no rule of the slice's own flow can rebuild them from here. The path
# is fixed, because make reads it before the slice's views exist in a clean build.
HGE_SLICE_VIEWS ?= $(HGE_ROOT)/build/$(SLICE_NAME)/views
HGE_SLICE_LEF ?= $(HGE_SLICE_VIEWS)/$(SLICE_NAME).lef
HGE_SLICE_LIB ?= $(HGE_SLICE_VIEWS)/$(SLICE_NAME)_ss.lib
HGE_SLICE_FAST_LIB ?= $(HGE_SLICE_VIEWS)/$(SLICE_NAME)_ff.lib
HGE_SLICE_GDS ?= $(HGE_ROOT)/build/$(SLICE_NAME)/final/$(SLICE_NAME).gds

TOP_RTL ?= $(addprefix $(HGE_ROOT)/,$(PART_TOP_RTL))
TOP_SDC_DIR := $(HGE_ROOT)/constraints/hge_top
TOP_SDC := $(TOP_SDC_DIR)/func.sdc
TOP_MODE_SDC := $(addprefix $(TOP_SDC_DIR)/,func.sdc shift.sdc capture.sdc mbist.sdc)
TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP_NAME).v
TOP_GEOMETRY := $(TOP_BUILD)/floorplan/geometry.tcl
TOP_STRAPS := $(TOP_BUILD)/floorplan/straps.tcl
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/$(TOP_NAME)/base
TOP_PLACED := $(TOP_RESULTS)/3_place.odb
TOP_PLACED_DEF := $(TOP_BUILD)/$(TOP_NAME)_placed.def
TOP_IMAGE := $(HGE_ROOT)/doc/images/$(TOP_NAME)_placed.png
TOP_SPARES_IMAGE := $(HGE_ROOT)/doc/images/$(TOP_NAME)_spares.png
TOP_ROUTED_IMAGE := $(HGE_ROOT)/doc/images/$(TOP_NAME)_routed.png
TOP_SCRIPTS := $(sort $(TOP_CONFIG) $(TOP_FLOW)/config.mk) $(addprefix $(TOP_FLOW)/,floorplan.tcl spine.tcl pins.tcl pin_placement.txt pdn.tcl scan_swap.tcl \
  scan_heads.tcl place_report.tcl) \
  $(HGE_ROOT)/flow/common/scan_stitch.tcl $(addprefix $(HGE_ROOT)/flow/common/,spares.tcl spares_plan.py spares.mk)
TOP_SCRIPTS += $(if $(PART_SUFFIX),$(sort $(wildcard $(HGE_ROOT)/flow/$(TOP_NAME)/*.tcl)))
TOP_CI_TARGETS := hge_top-ci

# The stock flow, from the floorplan on, on the netlist that synthesis wrote
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_BUILD)/orfs NUM_CORES=$(TOP_THREADS) HGE_SLICE_LEF=$(abspath $(HGE_SLICE_LEF)) \
  HGE_SLICE_LIB=$(abspath $(HGE_SLICE_LIB)) HGE_ROOT=$(HGE_ROOT) TOP_NAME=$(TOP_NAME) HGE_SLICE_NAME=$(SLICE_NAME) \
  $(TOP_ORFS_TOOLS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# Stages after placement: clock tree, global route, detailed route, fill
TOP_LAYOUT := $(TOP_BUILD)/layout
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_LOGS := $(TOP_BUILD)/logs
TOP_FINAL := $(TOP_BUILD)/final
TOP_TIMING_TCL := $(addprefix $(TOP_FLOW)/,scenes.tcl report.tcl path_groups.tcl) $(HGE_ROOT)/flow/common/report.tcl \
  $(HGE_ROOT)/flow/common/path_groups.tcl $(TOP_MODE_SDC)
TOP_CTS_VARS := TOP_SCAN_LOCKUP TOP_REPAIR_DONT_USE TOP_CTS_ROOT TOP_CTS_BUFFERS TOP_CTS_ARGS TOP_SETUP_MARGIN TOP_HOLD_MARGIN
TOP_ROUTE_VARS := TOP_SETUP_MARGIN TOP_HOLD_MARGIN TOP_ROUTE_HOLD_MARGIN TOP_HOLD_REPAIR_ARGS TOP_LAYER_ADJUSTMENT PNR_HOOKS
TOP_ECO_VARS := TOP_ECO_HOLD_MARGIN TOP_HOLD_REPAIR_ARGS PNR_HOOKS
TOP_FINAL_VARS := TOP_FILL_CELLS

# clock tree: BUFx12 trunks, sized against the tree's own slew
TOP_CTS_ROOT := BUFx12f_ASAP7_75t_L
TOP_CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# lockup latch at the head of a chain that starts off core_clk
TOP_SCAN_LOCKUP := DLLx1_ASAP7_75t_R

# cells that repair may use
TOP_REPAIR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*

# timing repair margins, ps
TOP_SETUP_MARGIN := 0
TOP_HOLD_MARGIN := 10
TOP_ROUTE_HOLD_MARGIN := 15
TOP_ECO_HOLD_MARGIN := 15

# routing
TOP_LAYER_ADJUSTMENT := 0.25

# fill
TOP_FILL_CELLS := $(foreach vt,L R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

TOP_ENV = HGE_ROOT=$(HGE_ROOT) TOP_FLOW=$(TOP_FLOW) SDC_DIR=$(TOP_SDC_DIR) DESIGN_NAME=$(TOP_NAME) \
  HGE_SLICE_NAME=$(SLICE_NAME) FINAL_DIR=$(TOP_FINAL) \
  SLOW_LIB_FILES='$(TOP_LIBS) $(TOP_ROB_LIB) $(HGE_SLICE_LIB)' \
  FAST_LIB_FILES='$(call top_libs,FF) $(TOP_ROB_LIB) $(HGE_SLICE_FAST_LIB)' \
  RESULTS_DIR=$(TOP_LAYOUT) REPORTS_DIR=$(TOP_REPORTS) HGE_TOP_GEOMETRY=$(TOP_GEOMETRY) \
  SET_RC_TCL=$(TOP_PLATFORM)/setRC.tcl RCX_RULES=$(TOP_PLATFORM)/rcx_patterns.rules \
  CTS_ROOT_BUF='$(TOP_CTS_ROOT)' CTS_BUF_LIST='$(TOP_CTS_BUFFERS)' CTS_ARGS='$(TOP_CTS_ARGS)' \
  SETUP_SLACK_MARGIN=$(TOP_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(TOP_HOLD_MARGIN) \
  ROUTE_HOLD_MARGIN=$(TOP_ROUTE_HOLD_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) HOLD_REPAIR_ARGS='$(TOP_HOLD_REPAIR_ARGS)' \
  SCAN_LOCKUP_CELL=$(TOP_SCAN_LOCKUP) DONT_USE_CELLS='$(TOP_REPAIR_DONT_USE)' ROUTING_LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) FILL_CELLS='$(TOP_FILL_CELLS)' $(PNR_HOOKS)

# Rewrite a stage's stamp only when the hash of its inputs changes.
define top_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | cut -c1-64; printf '%s\n' '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(basename $(notdir $@)): inputs changed"; fi
endef
top_settings = $(foreach name,$(1),$(name)=$($(name)))

# Run one stage script on the database of the stage before.
define top_stage
	@mkdir -p $(TOP_LAYOUT) $(TOP_REPORTS) $(TOP_LOGS)
	@echo "$(TOP_NAME): $(2)"
	@$(TOP_ENV) STAGE_INPUT=$(3) $(TOP_PNR) -threads $(TOP_THREADS) -exit $(TOP_FLOW)/$(1).tcl \
	  > $(TOP_LOGS)/$(1).log 2>&1 || { tail -20 $(TOP_LOGS)/$(1).log; exit 1; }
	@grep -E '^$(1)(_repair)?:' $(TOP_LOGS)/$(1).log
endef

.PHONY: hge_top-synth hge_top-floorplan hge_top-place hge_top-def hge_top-image hge_top-timing hge_top-congestion
.PHONY: hge_top-bumps hge_top-early hge_top-check hge_top-ci hge_top-cts hge_top-grt hge_top-route hge_top-eco hge_top-final hge_top-gds
.PHONY: hge_top-signoff hge_top-signoff-timing hge_top-netlist hge_top-cells hge_top-spares-search

FORCE_TOP:

# Synthesis, with the slice as a leaf cell of its Liberty view
$(TOP_BUILD)/synth.sha: FORCE_TOP
	$(call top_stamp,$(TOP_RTL) $(TOP_SDC) $(HGE_SLICE_LIB) $(HGE_ROOT)/tools/synth.tcl,$(TOP_DONT_USE) $(TOP_LIBS))

hge_top-synth: $(TOP_NETLIST)

# Synthesize the files of $(1) into the target's folder.
define top_synth
	@mkdir -p $(@D)
	@echo "$(notdir $(patsubst %/synth/,%,$(dir $@))): synthesis of $(words $(1)) files, $(SLICE_NAME) from $(HGE_SLICE_LIB)"
	rm -rf $(@D)/stages
	cd $(HGE_ROOT) && SYNTH_TOP=$(TOP_NAME) SYNTH_OUT=$(@D) SYNTH_THREADS=$(TOP_THREADS) \
	  SYNTH_LIBS='$(TOP_LIBS) $(TOP_ROB_LIB) $(abspath $(HGE_SLICE_LIB))' \
	  SYNTH_DONT_USE='$(TOP_DONT_USE)' SYNTH_RTL='$(1)' SYNTH_SDC=$(TOP_SDC) \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-04[02]\]' $(@D)/synth.log || true
endef

$(TOP_NETLIST): $(TOP_BUILD)/synth.sha
	$(call top_synth,$(TOP_RTL))

# Floorplan geometry from the slice's abstract, written again only when the hashes of the placement's inputs change
$(TOP_GEOMETRY): $(TOP_BUILD)/place.sha
	@mkdir -p $(@D)
	python3 $(TOP_FLOW)/floorplan.py --slice-lef $(HGE_SLICE_LEF) --slice-name $(SLICE_NAME) \
	  --rob-lef $(TOP_ROB_LEF) --tcl $@ --mk $(basename $@).mk
	python3 $(TOP_FLOW)/bumps.py --geometry $@ --out $(TOP_BUILD)/floorplan/power_sources.toml --straps $(TOP_STRAPS)

# Floorplan, power grid, scan and placement in the stock flow, started afresh whenever an input changes
$(TOP_BUILD)/place.sha: $(TOP_BUILD)/synth.sha FORCE_TOP
	$(call top_stamp,$< $(TOP_SCRIPTS) $(TOP_SDC) $(HGE_SLICE_LEF) $(TOP_FLOW)/floorplan.py $(TOP_FLOW)/bumps.py \
	  $(addprefix $(HGE_ROOT)/,$(TOP_PNR_HOOK_FILES)),$(TOP_THREADS))

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/place.sha | $(TOP_NETLIST) $(TOP_GEOMETRY)
	rm -rf $(TOP_BUILD)/orfs
	@mkdir -p $(@D)
	cp $(TOP_NETLIST) $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

hge_top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	@echo "$(TOP_NAME): floorplan and power grid"
	$(TOP_ORFS) floorplan > $(TOP_BUILD)/floorplan.log 2>&1 || { tail -20 $(TOP_BUILD)/floorplan.log; exit 1; }
	@grep -E '^floorplan:|^spine:' $(TOP_BUILD)/floorplan.log

$(TOP_PLACED): $(TOP_RESULTS)/1_2_yosys.v
	@echo "$(TOP_NAME): floorplan, power grid, scan and placement"
	$(TOP_ORFS) place > $(TOP_BUILD)/place.log 2>&1 || { tail -20 $(TOP_BUILD)/place.log; exit 1; }
	@grep -E '^floorplan:|^spine:|^scan_stitch:|^scan_heads:|^spares' $(TOP_BUILD)/place.log

hge_top-place: $(TOP_PLACED)

# Chain description, written by the stitch during placement
$(TOP_BUILD)/scan_chains.json: $(TOP_PLACED)

# Clock trees and repair after them
$(TOP_BUILD)/cts.sha: $(TOP_BUILD)/place.sha FORCE_TOP
	$(call top_stamp,$< $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/cts_repair.tcl $(HGE_ROOT)/flow/common/repair.tcl $(TOP_TIMING_TCL) $(HGE_SLICE_FAST_LIB),$(call top_settings,$(TOP_CTS_VARS)))

$(TOP_LAYOUT)/4_cts.odb: $(TOP_BUILD)/cts.sha $(TOP_PLACED)
	$(call top_stage,cts,clock trees,$(TOP_PLACED))
	$(call top_stage,cts_repair,repair after the trees,$(TOP_LAYOUT)/4_1_cts_tree.odb)

hge_top-cts: $(TOP_LAYOUT)/4_cts.odb

# Global route and repair on it
$(TOP_BUILD)/grt.sha: $(TOP_BUILD)/cts.sha FORCE_TOP
	$(call top_stamp,$< $(TOP_FLOW)/global_route.tcl $(HGE_ROOT)/flow/common/repair.tcl $(TOP_TIMING_TCL),$(call top_settings,$(TOP_ROUTE_VARS)))

$(TOP_LAYOUT)/5_1_grt.odb: $(TOP_BUILD)/grt.sha $(TOP_LAYOUT)/4_cts.odb
	$(call top_stage,global_route,global route,$(TOP_LAYOUT)/4_cts.odb)

hge_top-grt: $(TOP_LAYOUT)/5_1_grt.odb

# Detailed route
$(TOP_BUILD)/route.sha: $(TOP_BUILD)/grt.sha FORCE_TOP
	$(call top_stamp,$< $(TOP_FLOW)/route.tcl $(TOP_TIMING_TCL) $(addprefix $(HGE_ROOT)/,$(PNR_HOOK_FILES)),$(call top_settings,$(TOP_ROUTE_VARS)))

$(TOP_LAYOUT)/5_2_route.odb: $(TOP_BUILD)/route.sha $(TOP_LAYOUT)/5_1_grt.odb
	$(call top_stage,route,detailed route,$(TOP_LAYOUT)/5_1_grt.odb)

hge_top-route: $(TOP_LAYOUT)/5_2_route.odb

# ECO on the routed database: hold repair on extracted wires
$(TOP_BUILD)/eco.sha: $(TOP_BUILD)/route.sha FORCE_TOP
	$(call top_stamp,$< $(TOP_FLOW)/eco.tcl $(TOP_TIMING_TCL) $(addprefix $(HGE_ROOT)/,$(PNR_HOOK_FILES)),$(call top_settings,$(TOP_ECO_VARS)))

$(TOP_LAYOUT)/5_3_eco.odb: $(TOP_BUILD)/eco.sha $(TOP_LAYOUT)/5_2_route.odb
	$(call top_stage,eco,ECO on the routed top,$(TOP_LAYOUT)/5_2_route.odb)

hge_top-eco: $(TOP_LAYOUT)/5_3_eco.odb

# Fill, final database, DEF and netlist
$(TOP_BUILD)/final.sha: $(TOP_BUILD)/eco.sha FORCE_TOP
	$(call top_stamp,$< $(TOP_FLOW)/final.tcl $(TOP_TIMING_TCL),$(call top_settings,$(TOP_FINAL_VARS)))

$(TOP_FINAL)/$(TOP_NAME).def: $(TOP_BUILD)/final.sha $(TOP_LAYOUT)/5_3_eco.odb
	@mkdir -p $(@D)
	$(call top_stage,final,fill and final layout,$(TOP_LAYOUT)/5_3_eco.odb)

hge_top-final: $(TOP_FINAL)/$(TOP_NAME).def

# Netlist of the final layout for the scan shift simulation
hge_top-netlist: $(TOP_BUILD)/$(TOP_NAME).v

$(TOP_BUILD)/$(TOP_NAME).v: $(TOP_FINAL)/$(TOP_NAME).def
	cp $(TOP_FINAL)/$(TOP_NAME).v $@

# GDS merge in KLayout, with the slices' GDS and the reorder-buffer macros as empty cells
TOP_CELL_GDS := $(foreach vt,L R,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_ROB_LEF) $(HGE_SLICE_LEF)

# Merge the GDS of the DEF beside the target, logging into $(1).
define top_gds
	@echo "$(notdir $(patsubst %/final/,%,$(dir $@))): GDS merge"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(@D) \
	  --map-files $(wildcard $(TOP_PLATFORM)/*map) > $(1)/gds.log 2>&1
	cd $(@D) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP_NAME) -rd in_def=$(TOP_NAME).def \
	  -rd in_files='$(TOP_CELL_GDS) $(HGE_SLICE_GDS)' -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt \
	  -rd out_file=$(TOP_NAME).gds -r $(FLOW_HOME)/util/def2stream.py >> $(1)/gds.log 2>&1 \
	  || { tail -20 $(1)/gds.log; exit 1; }
	@if grep -E '^\[ERROR\]|creating dummy macro' $(1)/gds.log; then rm -f $@; exit 1; fi
	@grep -E 'WARNING|Merging' $(1)/gds.log | head -20
	@ls -l $@
endef

$(TOP_FINAL)/$(TOP_NAME).gds: $(TOP_FINAL)/$(TOP_NAME).def $(HGE_SLICE_GDS)
	$(call top_gds,$(TOP_LOGS))

hge_top-gds: $(TOP_FINAL)/$(TOP_NAME).gds

# DEF and picture of the placed top
hge_top-def: $(TOP_PLACED_DEF)

$(TOP_PLACED_DEF): $(TOP_PLACED) $(TOP_FLOW)/write_def.tcl
	HGE_TOP_ODB=$< HGE_TOP_DEF=$@ $(TOP_PNR) -exit $(TOP_FLOW)/write_def.tcl > $(TOP_BUILD)/def.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/def.log; exit 1; }

$(TOP_IMAGE) $(TOP_SPARES_IMAGE) &: $(TOP_PLACED_DEF) $(TOP_FLOW)/image.tcl $(HGE_ROOT)/flow/common/spares_image.tcl
	@mkdir -p $(@D)
	HGE_ROOT=$(HGE_ROOT) HGE_TOP_DEF=$< HGE_SLICE_LEF=$(HGE_SLICE_LEF) HGE_TOP_IMAGE=$(TOP_IMAGE) \
	  SPARES_IMAGE=$(TOP_SPARES_IMAGE) SPARES_RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/image.log 2>&1 || { tail -20 $(TOP_BUILD)/image.log; exit 1; }

$(TOP_ROUTED_IMAGE): $(TOP_FINAL)/$(TOP_NAME).def $(TOP_FLOW)/image.tcl
	@mkdir -p $(@D)
	HGE_TOP_DEF=$< HGE_SLICE_LEF=$(HGE_SLICE_LEF) HGE_TOP_IMAGE=$@ HGE_IMAGE_RESOLUTION=0.6 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init $(TOP_FLOW)/image.tcl > $(TOP_LOGS)/image_routed.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/image_routed.log; exit 1; }

hge_top-image: $(TOP_IMAGE) $(TOP_SPARES_IMAGE) $(TOP_ROUTED_IMAGE)

# Slow-corner timing of the placed top in every mode, one session a mode
hge_top-timing: $(TOP_PLACED)
	@mkdir -p $(TOP_BUILD)/timing
	@for mode in func mbist capture shift; do \
	  HGE_ROOT=$(HGE_ROOT) HGE_TOP_ODB=$< HGE_SLICE_LIB=$(HGE_SLICE_LIB) HGE_TOP_MODE=$$mode \
	    HGE_TOP_REPORTS=$(TOP_BUILD)/timing $(TOP_PNR) -threads $(TOP_THREADS) -exit $(TOP_FLOW)/timing.tcl \
	    > $(TOP_BUILD)/timing/$$mode.log 2>&1 || { tail -5 $(TOP_BUILD)/timing/$$mode.log; exit 1; }; \
	  grep '^timing:' $(TOP_BUILD)/timing/$$mode.log; \
	done

# Global-route congestion in a scratch session
hge_top-congestion: $(TOP_PLACED)
	@mkdir -p $(TOP_BUILD)/timing
	HGE_TOP_ODB=$< HGE_TOP_REPORTS=$(TOP_BUILD)/timing $(TOP_PNR) -threads $(TOP_THREADS) -exit $(TOP_FLOW)/congestion.tcl \
	  > $(TOP_BUILD)/timing/congestion.log 2>&1 || { tail -20 $(TOP_BUILD)/timing/congestion.log; exit 1; }
	@grep -A10 'Final congestion report' $(TOP_BUILD)/timing/congestion.log

# Bump feed points for the drop analysis, committed with their generator
hge_top-bumps: $(TOP_GEOMETRY)
	python3 $(TOP_FLOW)/bumps.py --geometry $(TOP_GEOMETRY) --out $(HGE_ROOT)/signoff/$(TOP_NAME).power.toml \
	  --straps $(TOP_STRAPS) --design $(TOP_NAME)

# Early sign-off on the placed DEF
hge_top-early: $(TOP_PLACED_DEF)
	cd $(HGE_ROOT) && signoff run signoff/$(TOP_NAME).toml --early $(TOP_PLACED_DEF) -j $(TOP_THREADS) \
	  --out build/signoff/$(PART_SIGNOFF_PREFIX)top_early

# Spare cells and pin sides on the placed top
hge_top-check: $(TOP_PLACED_DEF)
	$(CHECK_SPARES_PLACED) --def $(TOP_PLACED_DEF) --lef $(TOP_LEFS)
	python3 $(HGE_ROOT)/scripts/check_top_pins.py --def $(TOP_PLACED_DEF) --sides

hge_top-ci: hge_top-early hge_top-check

# Search the placed top's spare cover for one with fewer clusters. The flow keeps its own cover, and the search's plan
# goes to a folder of its own.
SPARE_SEARCH_STEPS ?= 20000

hge_top-spares-search: $(TOP_PLACED_DEF)
	@mkdir -p $(TOP_BUILD)/spares_search
	python3 $(HGE_ROOT)/flow/common/spares_search.py --steps $(SPARE_SEARCH_STEPS) --layout $(TOP_BUILD)/spares/layout.txt \
	  --mix $(SPARE_MIX) --share $(SPARE_SHARE) --growth $(SPARE_GROWTH) --reach $(SPARE_REACH) \
	  --margin $(SPARE_REACH_MARGIN) --spread $(SPARE_SPREAD) --clearance $(SPARE_CLEARANCE) --avoid $(foreach pattern,$(SPARE_AVOID),'$(pattern)') \
	  --avoid-distance $(SPARE_AVOID_DISTANCE) --avoid-margin $(SPARE_AVOID_MARGIN) \
	  --plan $(TOP_BUILD)/spares_search/plan.txt | tee $(TOP_BUILD)/spares_search/search.log

# Sign-off of the routed top, and its timing alone between layouts
hge_top-signoff: $(TOP_FINAL)/$(TOP_NAME).gds
	cd $(HGE_ROOT) && signoff run signoff/$(TOP_NAME).toml --out build/signoff/$(TOP_NAME)_full

hge_top-signoff-timing: $(TOP_FINAL)/$(TOP_NAME).def
	cd $(HGE_ROOT) && signoff run signoff/$(TOP_NAME).toml --only slack,electrical \
	  --out build/signoff/$(PART_SIGNOFF_PREFIX)top_timing

# Threshold and hold-buffer shares of the final layout
hge_top-cells: $(TOP_FINAL)/$(TOP_NAME).def
	python3 $(HGE_ROOT)/scripts/check_cells.py --def $< --lib $(TOP_LIBS)
