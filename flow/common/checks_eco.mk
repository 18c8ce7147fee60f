# Own checks of the revision-2 top

# Revision-2 files, as the ECO flow and its sign-off run write them. The DEF must be spelled as the sign-off
# configuration names it, because flat timing takes the newest run that has read that very file.
CHECKS_ECO_SOURCE ?= build/hge_top_eco/src
CHECKS_ECO_NETLIST ?= build/hge_top_eco/final/hge_top.v
CHECKS_ECO_DEF ?= build/hge_top_eco/final/hge_top.def
CHECKS_ECO_CONFIG ?= signoff/hge_top_eco.toml
CHECKS_ECO_NAME ?= $(basename $(notdir $(CHECKS_ECO_CONFIG)))
CHECKS_ECO_RUN ?= build/signoff/$(CHECKS_ECO_NAME)

# work folders and result files apart from those of 1.1
CHECKS_ECO_WORK := build/checks_eco
CHECKS_ECO_SCAN_WORK := build/scan_eco
CHECKS_ECO_REPORT := $(CHECKS_REPORTS)/hge_top_eco

# The slices are unchanged and the ECO moves no cell, so these checks are not run again: the slices' scan,
# shift and cell shares (hge_slice-scan, hge_slice-scan-sim, hge_slice-cells) and the slice half of macro-power,
# the spare cells' placement rules (spare-cells), the spare cluster's netlists (spare-netlists, which read no
# layout), the bench builds at LANES 4 to 8 (lanes-build, a parameter of the slice), the exception assertions
# (exception-cases, which run on bench cases of their own) and the MBIST fault runs on the RTL (mbist-faults),
# because the patches leave the MBIST logic alone and the faults case of the netlist simulation plants the same
# kind of cells into the ECO netlist.
CHECKS_ECO_TARGETS := hge_top_eco-scan hge_top_eco-scan-sim hge_top_eco-cells hge_top_eco-fourstate \
  hge_top_eco-flat-timing hge_top_eco-mbist-netlist-sim hge_top_eco-macro-power hge_top_eco-ir-drop \
  hge_top_eco-spine-utilization

# Sub-make of a 1.1 scan target on the ECO's netlist and layout
CHECKS_ECO_SCAN_MAKE = $(MAKE) --no-print-directory SCAN_CHAIN_DIR=$(CHECKS_ECO_SCAN_WORK)/chains \
  TOP_FINAL_NETLIST=$(CHECKS_ECO_NETLIST) TOP_FINAL_DEF=$(CHECKS_ECO_DEF) \
  TOP_SCAN_WORK=$(CHECKS_ECO_SCAN_WORK)/hge_top TOP_SCAN_REPORT=$(CHECKS_ECO_REPORT).scan.txt

# Stop a check when a file that it reads is missing
define eco_inputs
	@missing=0; \
	for file in $(1); do \
	  if [ ! -e $$file ]; then echo "$@: $$file is missing"; missing=1; fi; \
	done; \
	exit $$missing
endef

.PHONY: own-checks-eco $(CHECKS_ECO_TARGETS)

# Chain description, then the chains traced through the ECO netlist against the stitched order. The chain file
# is traced afresh every time, because make would keep one traced from other inputs that are older.
hge_top_eco-scan:
	$(call eco_inputs,$(TOP_SCAN_JSON) $(CHECKS_ECO_NETLIST) $(CHECKS_ECO_DEF))
	$(MAKE) --no-print-directory hge_top-scan
	rm -f $(CHECKS_ECO_SCAN_WORK)/chains/hge_top.json
	$(CHECKS_ECO_SCAN_MAKE) $(CHECKS_ECO_SCAN_WORK)/chains/hge_top.json

# Shift through all 76 chains of the ECO netlist with the slice netlist
hge_top_eco-scan-sim:
	$(call eco_inputs,$(TOP_SCAN_JSON) $(CHECKS_ECO_NETLIST) $(CHECKS_ECO_DEF))
	$(CHECKS_ECO_SCAN_MAKE) hge_top-scan-sim

# Threshold and hold-buffer shares
hge_top_eco-cells:
	$(call eco_inputs,$(CHECKS_ECO_DEF))
	python3 scripts/check_cells.py --def $(CHECKS_ECO_DEF) --lib $(TOP_LIBS)

# Control outputs after each reset, on the patched RTL
hge_top_eco-fourstate:
	$(call eco_inputs,$(CHECKS_ECO_SOURCE)/rtl)
	python3 scripts/fourstate_reset.py --rtl $(CHECKS_ECO_SOURCE)/rtl --work $(CHECKS_ECO_SCAN_WORK)/fourstate_rtl

# Flat timing, every mode at SS and FF, with the newest sign-off run of the ECO layout and of the slice
hge_top_eco-flat-timing:
	$(call eco_inputs,$(CHECKS_ECO_DEF))
	python3 scripts/flat_timing.py --top-layout $(CHECKS_ECO_DEF) --work $(CHECKS_ECO_WORK)/flat_timing

# MBIST through the TAP and AHB, clean and with planted faults, on the ECO netlist and the slice netlist
hge_top_eco-mbist-netlist-sim:
	$(call eco_inputs,$(CHECKS_ECO_NETLIST) $(CHECKS_SLICE_NETLIST))
	$(MAKE) --no-print-directory mbist-netlist-sim CHECKS_WORK=$(CHECKS_ECO_WORK) \
	  CHECKS_TOP_NETLIST=$(CHECKS_ECO_NETLIST) CHECKS_MBIST_REPORT=$(CHECKS_ECO_REPORT).mbist.txt

# Reorder macros' power in the ECO's sign-off run
hge_top_eco-macro-power:
	$(call eco_inputs,$(CHECKS_ECO_CONFIG) $(CHECKS_ECO_RUN)/report.json)
	python3 scripts/check_macro_power.py --run $(CHECKS_ECO_RUN) --level hge_top --config $(CHECKS_ECO_CONFIG) \
	  --expect fakeregfile_64x64=8

# Static drop of the slice and the ECO top together
hge_top_eco-ir-drop:
	$(call eco_inputs,$(CHECKS_SLICE_RUN)/report.json $(CHECKS_ECO_RUN)/report.json)
	python3 scripts/add_ir_drop.py --slice $(CHECKS_SLICE_RUN)/report.json --top $(CHECKS_ECO_RUN)/report.json \
	  --top-name $(CHECKS_ECO_NAME)

# Spine utilization of the ECO layout
hge_top_eco-spine-utilization:
	$(call eco_inputs,$(CHECKS_ECO_DEF))
	$(MAKE) --no-print-directory spine-utilization CHECKS_TOP_DEF=$(CHECKS_ECO_DEF)

# Run every ECO check, also after one has failed
own-checks-eco:
	@status=0; \
	for target in $(CHECKS_ECO_TARGETS); do \
	  echo "own-checks-eco: $$target"; \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "own-checks-eco: $$target FAIL"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "own-checks-eco: PASS"; else echo "own-checks-eco: FAIL"; fi; \
	exit $$status

# Chain file of the ECO netlist for the hand-off, traced by the scan check. The scan check's own sub-make
# builds it by the rule of the 1.1 top, so the rule here is left out there.
ifneq ($(TOP_CHAIN_FILE),$(CHECKS_ECO_SCAN_WORK)/chains/hge_top.json)
$(CHECKS_ECO_SCAN_WORK)/chains/hge_top.json: $(CHECKS_ECO_NETLIST) $(CHECKS_ECO_DEF)
	$(MAKE) --no-print-directory hge_top_eco-scan
endif
