# Revision 2 of hge_top: a metal-only ECO of the 1.1 routed top

ECO_BUILD := $(HGE_ROOT)/build/hge_top_eco
ECO_FLOW := $(HGE_ROOT)/flow/hge_top_eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard $(HGE_ROOT)/eco/*.patch)
ECO_COPIED := rtl tb model
ECO_NETLIST := $(ECO_BUILD)/synth/hge_top.v
ECO_RTL = $(ECO_SOURCE)/rtl/pkg/hge_pkg.sv $(sort $(wildcard $(ECO_SOURCE)/rtl/common/*.sv $(ECO_SOURCE)/rtl/top/*.sv))

.PHONY: hge_top_eco-source hge_top_eco-synth

# Copy the sources and apply the patches, again whenever a source or a patch changes
$(ECO_BUILD)/source.sha: FORCE_TOP
	$(call top_stamp,$(ECO_PATCHES) $(shell find $(addprefix $(HGE_ROOT)/,$(ECO_COPIED)) -type f | sort),)

$(ECO_SOURCE)/.applied: $(ECO_BUILD)/source.sha
	rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	cp -r $(addprefix $(HGE_ROOT)/,$(ECO_COPIED)) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

hge_top_eco-source: $(ECO_SOURCE)/.applied

# Synthesis of the patched RTL, with the settings of the 1.1 top
$(ECO_BUILD)/synth.sha: $(ECO_BUILD)/source.sha FORCE_TOP
	$(call top_stamp,$< $(TOP_SDC) $(HGE_SLICE_LIB) $(HGE_ROOT)/tools/synth.tcl,$(TOP_DONT_USE) $(TOP_LIBS))

$(ECO_NETLIST): $(ECO_BUILD)/synth.sha $(ECO_SOURCE)/.applied
	$(call top_synth,$(ECO_RTL))

hge_top_eco-synth: $(ECO_NETLIST)

# Gate changes: spares chosen next to their nets in the 1.1 layout, an edit list for the router and a patched netlist
ECO_PLAN := $(HGE_ROOT)/eco/gates.txt
ECO_PATCH := $(ECO_BUILD)/patch
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_FINAL := $(ECO_BUILD)/final
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports

# Metal that the rewired nets may take; empty for any. Kept to M2 to M4, the router rerouted three neighbouring
# nets for room and still tapped the hwrite net on its M6 trunk, so the range is left free.
ECO_LAYERS :=

.PHONY: hge_top_eco-patch hge_top_eco-route hge_top_eco-gds

$(ECO_PATCH)/edits.txt $(ECO_PATCH)/hge_top.v $(ECO_PATCH)/report.txt &: $(ECO_PLAN) $(TOP_FINAL)/hge_top.def \
  $(HGE_ROOT)/scripts/eco_patch.py
	@mkdir -p $(ECO_PATCH) $(ECO_LOGS)
	python3 $(HGE_ROOT)/scripts/eco_patch.py --plan $(ECO_PLAN) --def $(TOP_FINAL)/hge_top.def \
	  --netlist $(TOP_FINAL)/hge_top.v --edits $(ECO_PATCH)/edits.txt --out-netlist $(ECO_PATCH)/hge_top.v \
	  --report $(ECO_PATCH)/report.txt > $(ECO_LOGS)/patch.log 2>&1 || { cat $(ECO_LOGS)/patch.log; exit 1; }

hge_top_eco-patch: $(ECO_PATCH)/edits.txt

# The patch on the final 1.1 database: spares rewired and the changed nets routed again, every cell and fill in place
$(ECO_BUILD)/route.sha: $(ECO_PATCH)/edits.txt FORCE_TOP
	$(call top_stamp,$(ECO_PATCH)/edits.txt $(TOP_LAYOUT)/6_final.odb $(ECO_FLOW)/route.tcl $(TOP_TIMING_TCL) \
	  $(addprefix $(HGE_ROOT)/,$(PNR_HOOK_FILES) $(ECO_PNR_HOOK_FILES)),$(TOP_THREADS) $(ECO_LAYERS) $(ECO_PNR_HOOKS))

$(ECO_FINAL)/hge_top.def: $(ECO_BUILD)/route.sha $(ECO_PATCH)/edits.txt
	@mkdir -p $(ECO_LAYOUT) $(ECO_FINAL) $(ECO_REPORTS) $(ECO_LOGS)
	@echo "hge_top_eco: spares rewired and changed nets routed on the 1.1 top"
	@$(TOP_ENV) RESULTS_DIR=$(ECO_LAYOUT) REPORTS_DIR=$(ECO_REPORTS) STAGE_INPUT=$(TOP_LAYOUT)/6_final.odb \
	  ECO_EDITS=$(ECO_PATCH)/edits.txt ECO_LAYERS=$(ECO_LAYERS) $(ECO_PNR_HOOKS) ECO_FINAL=$(ECO_FINAL) $(TOP_PNR) -threads $(TOP_THREADS) -exit $(ECO_FLOW)/route.tcl \
	  > $(ECO_LOGS)/route.log 2>&1 || { tail -20 $(ECO_LOGS)/route.log; exit 1; }
	@grep -E '^eco:' $(ECO_LOGS)/route.log

hge_top_eco-route: $(ECO_FINAL)/hge_top.def

$(ECO_FINAL)/hge_top.gds: $(ECO_FINAL)/hge_top.def $(HGE_SLICE_GDS)
	$(call top_gds,$(ECO_LOGS))

hge_top_eco-gds: $(ECO_FINAL)/hge_top.gds

# Registers and outputs that the change moves, their cones in the 1.1 netlist, and the patched netlist held to the
# changed RTL's netlist on random inputs at each of them
ECO_CONES := $(ECO_BUILD)/cones
ECO_CLOCKS := core_clk fabric_clk tck

.PHONY: hge_top_eco-cones hge_top_eco-failures

$(ECO_CONES)/report.txt: $(TOP_NETLIST) $(ECO_NETLIST) $(ECO_PATCH)/hge_top.v $(HGE_ROOT)/scripts/eco_cones.py
	rm -rf $(ECO_CONES) && mkdir -p $(ECO_CONES)/in
	cp $(TOP_NETLIST) $(ECO_CONES)/in/before.v
	cp $(ECO_NETLIST) $(ECO_CONES)/in/after.v
	@$(call netlist_compare,$(ECO_CONES),hge_top,$(TOP_LIBS) $(TOP_ROB_LIB) $(abspath $(HGE_SLICE_LIB)),$(ECO_CLOCKS))
	python3 $(HGE_ROOT)/scripts/eco_cones.py --changes $(ECO_CONES)/report.json --netlist $(TOP_FINAL)/hge_top.v \
	  --patched $(ECO_PATCH)/hge_top.v --reference $(ECO_NETLIST) --lib $(TOP_LIBS) --report $@

hge_top_eco-cones: $(ECO_CONES)/report.txt

# The patch scripts on bad inputs: the 1.1 netlist left unpatched, and a plan that names a net the layout lacks
hge_top_eco-failures: $(ECO_CONES)/report.txt
	$(call expect_failure,eco_cones_unpatched,the patched netlist differs from the changed,\
	  python3 scripts/eco_cones.py --changes $(ECO_CONES)/report.json --netlist $(TOP_FINAL)/hge_top.v \
	  --patched $(TOP_FINAL)/hge_top.v --reference $(ECO_NETLIST) --lib $(TOP_LIBS) \
	  --report $(CHECKS_WORK)/failures/eco_cones.txt)
	$(call expect_failure,eco_patch_unknown_net,no net no_such_net in the layout,\
	  python3 scripts/eco_patch.py --plan tests/cases/eco/unknown_net.txt --def $(TOP_FINAL)/hge_top.def \
	  --netlist $(TOP_FINAL)/hge_top.v --edits $(CHECKS_WORK)/failures/eco_edits.txt \
	  --out-netlist $(CHECKS_WORK)/failures/eco_patched.v --report $(CHECKS_WORK)/failures/eco_patch.txt)
	@echo "hge_top_eco-failures: both patch scripts failed on their bad inputs"

# Picture of the patch: the changed nets and the cells on them, over the west channel and the AHB slave
ECO_IMAGE := $(HGE_ROOT)/doc/images/hge_top_eco_patch.png

.PHONY: hge_top_eco-image

$(ECO_IMAGE): $(ECO_FINAL)/hge_top.def $(ECO_PATCH)/report.txt $(ECO_FLOW)/image.tcl
	HGE_SLICE_LEF=$(HGE_SLICE_LEF) ECO_DEF=$< ECO_REPORT=$(ECO_PATCH)/report.txt ECO_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init $(ECO_FLOW)/image.tcl > $(ECO_LOGS)/image.log 2>&1 || { tail -20 $(ECO_LOGS)/image.log; exit 1; }

hge_top_eco-image: $(ECO_IMAGE)
