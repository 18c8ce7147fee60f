# Hand-off views of both levels

HANDOFF := $(PART_HANDOFF)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LEVELS := $(SLICE_NAME) $(TOP_NAME)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture mbist
HANDOFF_PHYSICAL_CELLS := FILLER* TAPCELL* DECAP*
handoff_lower = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))
handoff_view = $(HANDOFF)/$(1)/$(call handoff_design,$(1))_$(call handoff_lower,$(2))

# Final layout, GDS, LEFs, constraints and a corner's libraries of each level. The top reads the slice's own
# hand-off views.
HANDOFF_DB_$(SLICE_NAME) := $(SLICE_LAYOUT)/6_final.odb
HANDOFF_FINAL_$(SLICE_NAME) := $(SLICE_FINAL)/$(SLICE_NAME).def
HANDOFF_GDS_$(SLICE_NAME) := $(SLICE_FINAL)/$(SLICE_NAME).gds
HANDOFF_LEFS_$(SLICE_NAME) := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
HANDOFF_SDC_DIR_$(SLICE_NAME) := $(SDC_DIR)
handoff_libs_$(SLICE_NAME) = $(call corner_libs,$(1)) $(ADDITIONAL_LIBS)
handoff_needs_$(SLICE_NAME) =

HANDOFF_DB_$(TOP_NAME) := $(TOP_LAYOUT)/6_final.odb
HANDOFF_FINAL_$(TOP_NAME) := $(TOP_FINAL)/$(TOP_NAME).def
HANDOFF_GDS_$(TOP_NAME) := $(TOP_FINAL)/$(TOP_NAME).gds
HANDOFF_LEFS_$(TOP_NAME) := $(filter-out $(HGE_SLICE_LEF),$(TOP_LEFS)) $(HANDOFF)/$(SLICE_NAME)/$(SLICE_NAME).lef
HANDOFF_SDC_DIR_$(TOP_NAME) := $(patsubst $(HGE_ROOT)/%,%,$(TOP_SDC_DIR))
handoff_libs_$(TOP_NAME) = $(call top_libs,$(1)) $(TOP_ROB_LIB) $(call handoff_view,$(SLICE_NAME),$(1)).lib
handoff_needs_$(TOP_NAME) = $(HANDOFF)/$(SLICE_NAME)/$(SLICE_NAME).lef $(call handoff_view,$(SLICE_NAME),$(1)).lib

HANDOFF_CHAINS_$(SLICE_NAME) := $(SLICE_CHAIN_FILE)
HANDOFF_CHAINS_$(TOP_NAME) := $(TOP_CHAIN_FILE)

# The top's pins, outline and supply pins stay those of release 1.2, which the SoC's floorplan keeps.
TOP_PIN_PLACEMENT := flow/hge_top/pin_placement.txt
TOP_PINS_CHECK = python3 scripts/check_top_pins.py --placement $(TOP_PIN_PLACEMENT) --lef
HANDOFF_EXTRA_hge_top := $(HANDOFF)/hge_top/pins_unchanged.txt
HANDOFF_EXTRA_STAGES_hge_top := --stage 'pins_unchanged.txt=comparison of the abstract with the pin placement of release 1.2'

# Revision 2 of the top: its views under the design's own name, with the changed masks and the LEF held to 1.1's
handoff_design = $(or $(HANDOFF_DESIGN_$(1)),$(1))
handoff_constraints = $(or $(HANDOFF_SDC_DIR_$(1)),constraints/$(call handoff_design,$(1)))
HANDOFF_DESIGN_hge_top_eco := hge_top
HANDOFF_DB_hge_top_eco := $(ECO_LAYOUT)/6_final.odb
HANDOFF_FINAL_hge_top_eco := $(ECO_FINAL)/hge_top.def
HANDOFF_GDS_hge_top_eco := $(ECO_FINAL)/hge_top.gds
HANDOFF_LEFS_hge_top_eco := $(HANDOFF_LEFS_hge_top)
handoff_libs_hge_top_eco = $(call handoff_libs_hge_top,$(1))
handoff_needs_hge_top_eco = $(call handoff_needs_hge_top,$(1))
HANDOFF_CHAINS_hge_top_eco := $(CHECKS_ECO_SCAN_WORK)/chains/hge_top.json
HANDOFF_EXTRA_hge_top_eco := $(addprefix $(HANDOFF)/hge_top_eco/,changed_masks.txt changed_masks.json lef_unchanged.txt)
HANDOFF_EXTRA_STAGES_hge_top_eco := --stage 'changed_masks.*=layer-by-layer XOR of the 1.1 and revision-2 GDS' \
  --stage 'lef_unchanged.txt=comparison of the revision-2 abstract with the 1.1 abstract' \
  --changed-masks $(HANDOFF)/hge_top_eco/changed_masks.json

# Stage of each file, for the manifest
HANDOFF_STAGES = --stage '$(1).gds=GDS merge of the final layout' --stage '$(1).lef=abstract of the final layout' \
  --stage '$(1)_*.lib=timing model, one session a corner' \
  --stage '$(1)_*.spef=extraction of the final layout, one session a corner' \
  --stage '$(1).v=final netlist without fill, tap and decap cells' \
  --stage '$(1)_physical.v=final netlist with every cell' \
  --stage 'sdc/*.sdc=constraints with the clock arrivals of the final layout' \
  --stage '$(1)_scan_chains.json=chain trace of the final netlist against the stitch'

.PHONY: handoff handoff-failures

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/MANIFEST.json)

# Inputs of a session on one level and corner, and the files of one mode
handoff_session = HANDOFF_CORNER=$(2) HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_LEFS='$(HANDOFF_LEFS_$(1))' \
  HANDOFF_LIBS='$(call handoff_libs_$(1),$(2))'
handoff_arrivals = $(HANDOFF_WORK)/$(1)/arrival_$(3)_$(2).txt
handoff_sdc = $(HANDOFF)/$(1)/sdc/$(call handoff_design,$(1))_$(3)_$(call handoff_lower,$(2)).sdc

# One corner's session: parasitics and timing model, with the abstract and the netlists at SS
define handoff_corner
HANDOFF_VIEWS_$(1)_$(2) := $(call handoff_view,$(1),$(2)).lib $(call handoff_view,$(1),$(2)).spef \
  $(if $(filter SS,$(2)),$(addprefix $(HANDOFF)/$(1)/$(call handoff_design,$(1)),.lef .v _physical.v))

$$(HANDOFF_VIEWS_$(1)_$(2)) &: $(HANDOFF_FINAL_$(1)) $(HANDOFF_WORK)/$(1)/model_sdc/func.sdc \
  flow/common/handoff_views.tcl $(call handoff_needs_$(1),$(2))
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)/logs
	@echo "handoff: $(1) views at $(2)"
	@$(call handoff_session,$(1),$(2)) HANDOFF_DESIGN=$(call handoff_design,$(1)) HANDOFF_OUT=$(HANDOFF)/$(1) \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/$(1)/model_sdc/func.sdc HANDOFF_PHYSICAL_CELLS='$(HANDOFF_PHYSICAL_CELLS)' \
	  SET_RC_TCL=$(SET_RC_TCL) RCX_RULES=$(RCX_RULES) $(PNR_RUN) flow/common/handoff_views.tcl \
	  > $(HANDOFF_WORK)/$(1)/logs/views_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/logs/views_$(2).log; exit 1; }
	@grep '^handoff_views:' $(HANDOFF_WORK)/$(1)/logs/views_$(2).log

$(foreach mode,$(HANDOFF_MODES),$(call handoff_mode,$(1),$(2),$(mode)))

endef

# One mode at one corner: clock arrivals, the stand-alone SDC, and its port slack against the committed SDC
define handoff_mode
$(call handoff_arrivals,$(1),$(2),$(3)): $(call handoff_view,$(1),$(2)).spef $$(HANDOFF_SDC_$(1)) \
  flow/common/handoff_arrival.tcl flow/common/handoff_read.tcl
	@$(call handoff_session,$(1),$(2)) HANDOFF_MODE=$(3) HANDOFF_SPEF=$(call handoff_view,$(1),$(2)).spef \
	  HANDOFF_SDC=$(call handoff_constraints,$(1))/$(3).sdc HANDOFF_ARRIVALS=$$@ $(PNR_RUN) flow/common/handoff_arrival.tcl \
	  > $$(@D)/logs/arrival_$(3)_$(2).log 2>&1 || { tail -20 $$(@D)/logs/arrival_$(3)_$(2).log; exit 1; }

$(call handoff_sdc,$(1),$(2),$(3)): $(call handoff_arrivals,$(1),$(2),$(3)) $$(HANDOFF_SDC_$(1)) scripts/handoff_sdc.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_sdc.py --sdc $(call handoff_constraints,$(1))/$(3).sdc --arrivals $$< --mode $(3) --corner $(2) --out $$@

$(HANDOFF_WORK)/$(1)/slack_$(3)_$(2).ok: $(call handoff_sdc,$(1),$(2),$(3)) flow/common/handoff_check_sdc.tcl flow/common/handoff_read.tcl \
  scripts/handoff_slack.py
	@for sdc in $(call handoff_constraints,$(1))/$(3).sdc $$<; do \
	  side=$$$$([ $$$$sdc = $$< ] && echo handoff || echo committed); \
	  $(call handoff_session,$(1),$(2)) HANDOFF_SPEF=$(call handoff_view,$(1),$(2)).spef HANDOFF_SDC=$$$$sdc \
	    HANDOFF_SLACK=$$(@D)/slack_$(3)_$(2)_$$$$side.txt $(PNR_RUN) flow/common/handoff_check_sdc.tcl \
	    > $$(@D)/logs/slack_$(3)_$(2)_$$$$side.log 2>&1 || { tail -20 $$(@D)/logs/slack_$(3)_$(2)_$$$$side.log; exit 1; }; \
	done
	python3 scripts/handoff_slack.py --committed $$(@D)/slack_$(3)_$(2)_committed.txt \
	  --handoff $$(@D)/slack_$(3)_$(2)_handoff.txt --arrivals $(call handoff_arrivals,$(1),$(2),$(3)) \
	  --name $(1)_$(3)_$(call handoff_lower,$(2))
	@touch $$@

endef

# Everything of one level, listed in its manifest
define handoff_level
HANDOFF_SDC_$(1) := $(wildcard $(call handoff_constraints,$(1))/*.sdc)

# Take the clock ports' driving cell out of the model's constraints, because a timing model can count it into
# every arc
$(HANDOFF_WORK)/$(1)/model_sdc/func.sdc: $$(HANDOFF_SDC_$(1))
	@mkdir -p $$(@D)
	@for file in $$^; do \
	  sed '/^ *set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' $$$$file > $$(@D)/$$$$(basename $$$$file); \
	done
	@if grep -n set_driving_cell $$(@D)/*.sdc | grep -v -- -no_clocks; then \
	  echo "handoff: $(1) drives a port above that may be a clock"; exit 1; fi

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,$(1),$(corner)))

$(HANDOFF)/$(1)/$(call handoff_design,$(1)).gds: $(HANDOFF_GDS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(call handoff_design,$(1))_scan_chains.json: $(HANDOFF_CHAINS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF)/$(1)/$(call handoff_design,$(1)),.gds _scan_chains.json) $(HANDOFF_EXTRA_$(1)) \
  $(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_VIEWS_$(1)_$(corner)) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(corner),$(mode)) \
  $(HANDOFF_WORK)/$(1)/slack_$(mode)_$(corner).ok))

$(HANDOFF)/$(1)/MANIFEST.json: $$(HANDOFF_FILES_$(1)) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --dir $(HANDOFF)/$(1) --design $(call handoff_design,$(1)) \
	  $(call HANDOFF_STAGES,$(call handoff_design,$(1))) $(HANDOFF_EXTRA_STAGES_$(1)) --out $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Changed masks of revision 2, and its abstract against 1.1's, which the SoC keeps
$(HANDOFF)/hge_top_eco/changed_masks.txt $(HANDOFF)/hge_top_eco/changed_masks.json &: $(TOP_FINAL)/hge_top.gds \
  $(ECO_FINAL)/hge_top.gds scripts/changed_masks.py
	$(call changed_masks,$(TOP_FINAL)/hge_top.gds,$(ECO_FINAL)/hge_top.gds,$(HANDOFF)/hge_top_eco)

$(HANDOFF)/hge_top_eco/lef_unchanged.txt: $(HANDOFF)/hge_top/hge_top.lef $(HANDOFF)/hge_top_eco/hge_top.lef
	@if ! cmp -s $^; then diff $^ | head -20; echo "handoff: the revision-2 abstract differs from 1.1's"; exit 1; fi
	@{ echo "The revision-2 abstract equals the 1.1 abstract byte for byte, so the 1.1 LEF stands for both."; \
	  sha256sum $^; } > $@
	@cat $@

# Pins and outline of the top's abstract against release 1.2, kept in the hand-off and run alone
TOP_PINS_LEF ?= $(HANDOFF)/hge_top/hge_top.lef

$(HANDOFF)/hge_top/pins_unchanged.txt: $(HANDOFF)/hge_top/hge_top.lef $(TOP_PIN_PLACEMENT) scripts/check_top_pins.py
	$(TOP_PINS_CHECK) $< | tee $@

.PHONY: hge_top-pins pins-failures

hge_top-pins: $(TOP_PINS_LEF)
	$(TOP_PINS_CHECK) $(TOP_PINS_LEF)

# The pin check on bad inputs: copies of the abstract with a pin or a supply moved, and abstracts that lack a
# section or hold a shape that it does not read
PINS_CASES := tests/cases/pins
PINS_FAILURES = $(CHECKS_WORK)/failures/pins

pins-failures: $(TOP_PINS_LEF)
	python3 scripts/move_one_pin.py --lef $(TOP_PINS_LEF) --out $(PINS_FAILURES)/moved_pin.lef
	python3 scripts/move_one_pin.py --lef $(TOP_PINS_LEF) --pin VSS --dx 0 --dy 0.27 --out $(PINS_FAILURES)/moved_vss.lef
	$(call expect_failure,pins_moved,pin smp_valid: M7 140.032 0.000 140.064 0.069 here;south edge: position 226 holds smp_valid,\
	  $(TOP_PINS_CHECK) $(PINS_FAILURES)/moved_pin.lef)
	$(call expect_failure,pins_moved_against_abstract,pin smp_valid: M7 140.032 0.000 140.064 0.069 here,\
	  python3 scripts/check_top_pins.py --lef $(PINS_FAILURES)/moved_pin.lef --reference-lef $(TOP_PINS_LEF))
	$(call expect_failure,pins_moved_vss,VSS: M8 0.000 353.431 0.040 355.331 of the reference is missing here,\
	  $(TOP_PINS_CHECK) $(PINS_FAILURES)/moved_vss.lef)
	$(call expect_failure,pins_no_size,MACRO hge_top has no SIZE,$(TOP_PINS_CHECK) $(PINS_CASES)/no_size.lef)
	$(call expect_failure,pins_no_vss,has no supply pin VSS,$(TOP_PINS_CHECK) $(PINS_CASES)/no_vss.lef)
	$(call expect_failure,pins_polygon,polygon.lef:17: unexpected line,$(TOP_PINS_CHECK) $(PINS_CASES)/polygon.lef)
	$(call expect_failure,pins_unreadable,cannot read $(PINS_CASES)/absent.lef,$(TOP_PINS_CHECK) $(PINS_CASES)/absent.lef)
	@echo "pins-failures: the pin check failed on every bad input"

# Each hand-off script on a bad input
HANDOFF_CASES := tests/cases/handoff
HANDOFF_CELL_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

handoff-failures:
	$(call expect_failure,handoff_sdc_helper,uses the helper in a form that is not rewritten,\
	  python3 scripts/handoff_sdc.py --sdc $(HANDOFF_CASES)/helper_call.sdc --arrivals $(HANDOFF_CASES)/arrivals.txt \
	  --mode func --corner SS --out $(CHECKS_WORK)/failures/helper_call.sdc)
	$(call expect_failure,handoff_sdc_arrival,holds no arrival for shift at SS,\
	  python3 scripts/handoff_sdc.py --sdc $(HANDOFF_CASES)/helper_call.sdc --arrivals $(HANDOFF_CASES)/arrivals.txt \
	  --mode shift --corner SS --out $(CHECKS_WORK)/failures/no_arrival.sdc)
	$(call expect_failure,handoff_slack_looser,setup from ports: +15.58 ps against the committed SDC,\
	  python3 scripts/handoff_slack.py --committed $(HANDOFF_CASES)/slack_committed.txt \
	  --handoff $(HANDOFF_CASES)/slack_looser.txt --arrivals $(HANDOFF_CASES)/arrivals.txt --name looser)
	$(call expect_failure,handoff_manifest_unlisted,stray.txt in $(HANDOFF_CASES)/folder was built by no listed stage,\
	  python3 scripts/handoff_manifest.py --dir $(HANDOFF_CASES)/folder --design case --stage 'case.lib=timing model' \
	  --out $(CHECKS_WORK)/failures/MANIFEST.json)
	$(call expect_failure,handoff_manifest_missing,matches case.lef,\
	  python3 scripts/handoff_manifest.py --dir $(HANDOFF_CASES)/folder --design case --stage 'case.lib=timing model' \
	  --stage 'stray.txt=by hand' --stage 'case.lef=abstract' --out $(CHECKS_WORK)/failures/MANIFEST.json)
	$(call expect_failure,scan_chain_file_order,chain 0 of the final netlist leaves the stitched order at position 1,\
	  python3 scripts/scan_chain_file.py --netlist $(HANDOFF_CASES)/swapped_chain.v --top swapped_chain \
	  --description $(HANDOFF_CASES)/swapped_chain.json --lef $(HANDOFF_CELL_LEF) \
	  --out $(CHECKS_WORK)/failures/swapped_chain.json)
	$(call expect_failure,scan_chain_file_branch,reaches b_first/SI$(comma) b_middle/SI after scan_in[1],\
	  python3 scripts/scan_chain_file.py --netlist tests/cases/scan/broken_chain.v --top broken_chain \
	  --description tests/cases/scan/broken_chain.json --lef $(HANDOFF_CELL_LEF) \
	  --out $(CHECKS_WORK)/failures/broken_chain.json)
	@echo "handoff-failures: every hand-off script failed on its bad input"
