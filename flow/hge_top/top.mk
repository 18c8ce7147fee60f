# hge_top targets

TOP_MAKEFILE_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
HGE_ROOT ?= $(abspath $(TOP_MAKEFILE_DIR)/../..)
TOP_BUILD := $(HGE_ROOT)/build/hge_top
TOP_FLOW := $(HGE_ROOT)/flow/hge_top

include $(HGE_ROOT)/tools/top.mk

TOP_THREADS ?= 4
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LIBS := $(foreach vt,LVT RVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))

# Scan flops and lockup latches come after the floorplan. The TAP keeps its asynchronous-reset and falling-edge flops.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DHL* DLL* SDFL* SDFH*

# The slice's views, as the slice flow writes them
HGE_SLICE_VIEWS ?= $(if $(SLICE_VIEWS),$(SLICE_VIEWS),$(HGE_ROOT)/build/hge_slice/views)
HGE_SLICE_LEF ?= $(HGE_SLICE_VIEWS)/hge_slice.lef
HGE_SLICE_LIB ?= $(HGE_SLICE_VIEWS)/hge_slice_ss.lib

TOP_RTL ?= $(HGE_ROOT)/rtl/pkg/hge_pkg.sv $(sort $(wildcard $(HGE_ROOT)/rtl/common/*.sv $(HGE_ROOT)/rtl/top/*.sv))
TOP_SDC := $(HGE_ROOT)/constraints/hge_top/func.sdc
TOP_NETLIST := $(TOP_BUILD)/synth/hge_top.v
TOP_GEOMETRY := $(TOP_BUILD)/floorplan/geometry.tcl
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/hge_top/base
TOP_PLACED := $(TOP_RESULTS)/3_place.odb
TOP_PLACED_DEF := $(TOP_BUILD)/hge_top_placed.def
TOP_IMAGE := $(HGE_ROOT)/doc/images/hge_top_placed.png
TOP_SCRIPTS := $(addprefix $(TOP_FLOW)/,config.mk floorplan.tcl spine.tcl pins.tcl pdn.tcl scan_swap.tcl scan_stitch.tcl \
  place_report.tcl)
TOP_CI_TARGETS := hge_top-ci

# The stock flow, from the floorplan on, on the netlist that synthesis wrote
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  WORK_HOME=$(TOP_BUILD)/orfs NUM_CORES=$(TOP_THREADS) HGE_SLICE_LEF=$(abspath $(HGE_SLICE_LEF)) \
  HGE_SLICE_LIB=$(abspath $(HGE_SLICE_LIB)) $(TOP_ORFS_TOOLS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: hge_top-synth hge_top-floorplan hge_top-place hge_top-def hge_top-image hge_top-timing hge_top-congestion
.PHONY: hge_top-bumps hge_top-early hge_top-ci

# Synthesis, with hge_slice as a leaf cell of its Liberty view
hge_top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(HGE_SLICE_LEF) $(HGE_ROOT)/tools/synth.tcl
	@mkdir -p $(@D)
	@echo "hge_top: synthesis of $(words $(TOP_RTL)) files, hge_slice from $(HGE_SLICE_LIB)"
	rm -rf $(@D)/stages
	cd $(HGE_ROOT) && SYNTH_TOP=hge_top SYNTH_OUT=$(@D) SYNTH_THREADS=$(TOP_THREADS) \
	  SYNTH_LIBS='$(TOP_LIBS) $(TOP_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib $(abspath $(HGE_SLICE_LIB))' \
	  SYNTH_DONT_USE='$(TOP_DONT_USE)' SYNTH_RTL='$(TOP_RTL)' SYNTH_SDC=$(TOP_SDC) \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-04[02]\]' $(@D)/synth.log || true

# Floorplan geometry from the slice's abstract
$(TOP_GEOMETRY): $(TOP_FLOW)/floorplan.py $(HGE_SLICE_LEF)
	@mkdir -p $(@D)
	python3 $(TOP_FLOW)/floorplan.py --slice-lef $(HGE_SLICE_LEF) \
	  --rob-lef $(TOP_PLATFORM)/lef/fakeregfile_64x64.lef --tcl $@ --mk $(basename $@).mk

# Start the stock flow afresh whenever the netlist, the geometry or a script changes.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC) $(TOP_GEOMETRY) $(TOP_SCRIPTS)
	rm -rf $(TOP_BUILD)/orfs
	@mkdir -p $(@D)
	cp $(TOP_NETLIST) $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

hge_top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	@echo "hge_top: floorplan and power grid"
	$(TOP_ORFS) floorplan > $(TOP_BUILD)/floorplan.log 2>&1 || { tail -20 $(TOP_BUILD)/floorplan.log; exit 1; }
	@grep -E '^floorplan:|^spine:' $(TOP_BUILD)/floorplan.log

$(TOP_PLACED): $(TOP_RESULTS)/1_2_yosys.v
	@echo "hge_top: floorplan, power grid and placement"
	$(TOP_ORFS) place > $(TOP_BUILD)/place.log 2>&1 || { tail -20 $(TOP_BUILD)/place.log; exit 1; }
	@grep -E '^floorplan:|^spine:' $(TOP_BUILD)/place.log

hge_top-place: $(TOP_PLACED)

# DEF and picture of the placed top
hge_top-def: $(TOP_PLACED_DEF)

$(TOP_PLACED_DEF): $(TOP_PLACED) $(TOP_FLOW)/write_def.tcl
	HGE_TOP_ODB=$< HGE_TOP_DEF=$@ $(TOP_PNR) -exit $(TOP_FLOW)/write_def.tcl > $(TOP_BUILD)/def.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/def.log; exit 1; }

hge_top-image: $(TOP_PLACED_DEF)
	@mkdir -p $(dir $(TOP_IMAGE))
	HGE_TOP_DEF=$< HGE_SLICE_LEF=$(HGE_SLICE_LEF) HGE_TOP_IMAGE=$(TOP_IMAGE) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/image.log 2>&1 || { tail -20 $(TOP_BUILD)/image.log; exit 1; }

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
	python3 $(TOP_FLOW)/bumps.py --geometry $(TOP_GEOMETRY) --out $(HGE_ROOT)/signoff/hge_top.power.toml

# Early sign-off on the placed DEF
hge_top-early: $(TOP_PLACED_DEF)
	cd $(HGE_ROOT) && signoff run signoff/hge_top.toml --early $(TOP_PLACED_DEF)

hge_top-ci: hge_top-early
