# Project checks beside sign-off

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(CHECKS_ROOT)/tools/checks.mk

CHECKS_WORK ?= $(PART_CHECKS)
comma := ,
CHECKS_CASES := tests/cases/checks
CHECKS_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECKS_CELL_LEFS := $(foreach vt,L R SL,$(CHECKS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Final netlists and the top's layout, as the level flows write them
CHECKS_SLICE_NETLIST ?= build/$(SLICE_NAME)/final/$(SLICE_NAME).v
CHECKS_TOP_NETLIST ?= build/$(TOP_NAME)/final/$(TOP_NAME).v
CHECKS_TOP_DEF ?= $(firstword $(wildcard build/$(TOP_NAME)/final/$(TOP_NAME).def) build/$(TOP_NAME)/$(TOP_NAME)_placed.def)
CHECKS_SLICE_LEF ?= $(if $(HGE_SLICE_LEF),$(HGE_SLICE_LEF),build/$(SLICE_NAME)/views/$(SLICE_NAME).lef)
CHECKS_FAULT := u_slice2/g_bank[3].sram.macro=$(CHECKS_CASES)/$(BANK_MACRO)_stuck.sv

# Figures of each part that the own simulations drive and hold the layouts to, as the interface specification gives
# them. The bank floor is a table bank's least power at 1.0 GHz in the IR analysis, and scales with the clock.
CHECKS_ID_base := 0x48470002
CHECKS_IDCODE_base := 0x24847001
CHECKS_IDENTITY_base := revision 2
CHECKS_TABLE_ADDRESS_BITS_base := 12
CHECKS_BANK_BITS_base := 64
CHECKS_HASH_LOG_base := 11
CHECKS_BANK_FLOOR_MW_base := 2.5
CHECKS_DESIGN_base := design.json

CHECKS_ID_large := 0x48480003
CHECKS_IDCODE_large := 0x34848001
CHECKS_IDENTITY_large := release 3.0
CHECKS_TABLE_ADDRESS_BITS_large := 13
CHECKS_BANK_BITS_large := 128
CHECKS_HASH_LOG_large := 12
CHECKS_BANK_FLOOR_MW_large := 5.0
CHECKS_DESIGN_large := designs/hge_top_large.json

CHECKS_REORDER_FLOOR_MW := 1.5

# Arguments that name the part's levels, macros and bench figures
CHECKS_MODELS := $(sort $(PART_MODELS) rtl/models/fakeregfile_64x64.sv)
CHECKS_LEVELS = --top-name $(TOP_NAME) --slice-name $(SLICE_NAME)
CHECKS_TOP_BENCH = $(CHECKS_LEVELS) --table-address-bits $(CHECKS_TABLE_ADDRESS_BITS_$(PART)) --models $(CHECKS_MODELS)
CHECKS_IDENTIFIERS = --id $(CHECKS_ID_$(PART)) --idcode $(CHECKS_IDCODE_$(PART)) --identity '$(CHECKS_IDENTITY_$(PART))'
CHECKS_MBIST_PART = $(CHECKS_TOP_BENCH) $(CHECKS_IDENTIFIERS) --bank-bits $(CHECKS_BANK_BITS_$(PART))
CHECKS_IDLE_PART = $(CHECKS_TOP_BENCH) --bank-macro $(BANK_MACRO) --hash-log $(CHECKS_HASH_LOG_$(PART))
CHECKS_BENCH_SOURCES = --design $(CHECKS_DESIGN_$(PART)) --package $(PART_PACKAGE) --part $(PART)

CHECK_TARGETS := flat-timing mbist-netlist-sim mbist-faults macro-power ir-drop spine-utilization spare-cells spare-netlists \
  lanes-build exception-cases idle-power pin-sides

.PHONY: own-checks checks-failures doc-tables idle-power-placed $(CHECK_TARGETS)

# Setup and hold of the whole design, every mode at SS and FF
CHECKS_FLAT_PART = $(CHECKS_LEVELS) --bank-macro $(BANK_MACRO)

flat-timing:
	python3 scripts/flat_timing.py $(CHECKS_FLAT_PART) --work $(CHECKS_WORK)/flat_timing

# MBIST through the TAP and AHB on the final netlists, clean, with faults planted in the macro models, and with the
# same faults followed by a core reset alone, with the result lines and the netlists read in a report.
# Result files go to the build, so that no step of a release run changes a committed file.
CHECKS_REPORTS := $(PART_REPORTS)
CHECKS_MBIST_REPORT ?= $(CHECKS_REPORTS)/$(TOP_NAME).mbist.txt

mbist-netlist-sim:
	@mkdir -p $(CHECKS_WORK)/mbist_sim $(CHECKS_REPORTS)
	@status=0; python3 scripts/mbist_netlist_sim.py --top-netlist $(CHECKS_TOP_NETLIST) \
	  --slice-netlist $(CHECKS_SLICE_NETLIST) $(CHECKS_MBIST_PART) --case clean --case faults --case reset \
	  --work $(CHECKS_WORK)/mbist_sim --core-period-ns $(CORE_PERIOD_NS) > $(CHECKS_WORK)/mbist_sim/run.log 2>&1 \
	  || status=$$?; \
	cat $(CHECKS_WORK)/mbist_sim/run.log; \
	{ echo "$(TOP_NAME): MBIST through the TAP and AHB on the final netlists of both levels, clean, with planted faults, and with planted faults and a core reset after the run"; \
	  echo "commit $$(git describe --always --dirty)"; \
	  for file in $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST); do echo "$$(sha256sum $$file | cut -c1-16)  $$file"; done; \
	  grep -E '^  |^mbist_netlist_sim: ' $(CHECKS_WORK)/mbist_sim/run.log | sed 's/ on .*, log in .*//'; } \
	  > $(CHECKS_MBIST_REPORT); \
	echo "mbist-netlist-sim: result lines in $(CHECKS_MBIST_REPORT)"; \
	exit $$status

# MBIST on the RTL with stuck and coupled cells planted in the macro models, which sign-off's bench cannot hold
mbist-faults:
	python3 scripts/mbist_fault_runs.py $(CHECKS_BENCH_SOURCES) --work $(CHECKS_WORK)/mbist_faults \
	  --core-period-ns $(CORE_PERIOD_NS)

# Power of every macro in the power reports of the sign-off runs that make signoff starts, against floors at the
# core period, which the runs must have applied
CHECKS_SLICE_RUN ?= build/signoff/$(SLICE_NAME)
CHECKS_TOP_RUN ?= build/signoff/$(TOP_NAME)

macro-power:
	python3 scripts/check_macro_power.py --run $(CHECKS_SLICE_RUN) --level $(SLICE_NAME) --config signoff/$(SLICE_NAME).toml \
	  --expect $(BANK_MACRO)=8 --floor $(BANK_MACRO)=$(CHECKS_BANK_FLOOR_MW_$(PART)) --core-period-ns $(CORE_PERIOD_NS)
	python3 scripts/check_macro_power.py --run $(CHECKS_TOP_RUN) --level $(TOP_NAME) --config signoff/$(TOP_NAME).toml \
	  --expect fakeregfile_64x64=8 --floor fakeregfile_64x64=$(CHECKS_REORDER_FLOOR_MW) --core-period-ns $(CORE_PERIOD_NS)

# Static drop of both levels together
ir-drop:
	python3 scripts/add_ir_drop.py --slice $(CHECKS_SLICE_RUN)/report.json --top $(CHECKS_TOP_RUN)/report.json \
	  $(CHECKS_LEVELS)

# Spine utilization of the top; the slice's is in hge_slice-check
spine-utilization:
	python3 scripts/check_utilization.py --def $(CHECKS_TOP_DEF) --slice-name $(SLICE_NAME) \
	  --lef $(CHECKS_CELL_LEFS) $(CHECKS_LEF_DIR)/fakeregfile_64x64.lef $(CHECKS_SLICE_LEF)

# Spare-cell check with the limits of the spares' settings, also run on each level's placed DEF in CI
CHECK_SPARES = python3 $(CHECKS_ROOT)/scripts/check_spares.py --mix $(SPARE_MIX) --share $(SPARE_SHARE) \
  --reach $(SPARE_REACH) --clearance $(SPARE_CLEARANCE) \
  $(if $(SPARE_AVOID),--avoid $(foreach pattern,$(SPARE_AVOID),'$(pattern)') --avoid-distance $(SPARE_AVOID_DISTANCE))

# On a placed layout the clusters are also judged for redundancy, against what placement covers
CHECK_SPARES_PLACED = $(CHECK_SPARES) --growth $(SPARE_GROWTH) --spread $(SPARE_SPREAD) --margin $(SPARE_REACH_MARGIN)

# Spare cells of both levels' final layouts, the top also after the slice has failed
CHECKS_SLICE_DEF ?= build/$(SLICE_NAME)/final/$(SLICE_NAME).def
CHECKS_TOP_FINAL_DEF ?= build/$(TOP_NAME)/final/$(TOP_NAME).def

spare-cells:
	@status=0; \
	$(CHECK_SPARES) --def $(CHECKS_SLICE_DEF) --lef $(CHECKS_CELL_LEFS) $(CHECKS_LEF_DIR)/$(BANK_MACRO).lef || status=1; \
	$(CHECK_SPARES) --def $(CHECKS_TOP_FINAL_DEF) \
	  --lef $(CHECKS_CELL_LEFS) $(CHECKS_LEF_DIR)/fakeregfile_64x64.lef $(CHECKS_SLICE_LEF) || status=1; \
	exit $$status

# A register with a load enable and a 2-bit compare from one cluster's cells, simulated on their Liberty functions
CHECKS_SPARE_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_*)

spare-netlists:
	python3 scripts/check_spare_netlists.py --netlist tests/cases/spares/cluster.txt --lib $(CHECKS_SPARE_LIBS)

# Bench builds at LANES 4 to 8, outside the signed-off configuration
lanes-build:
	python3 scripts/lanes_build.py $(CHECKS_BENCH_SOURCES) --work $(CHECKS_WORK)/lanes --core-period-ns $(CORE_PERIOD_NS)

# Exception assertions on good and bad port activity
exception-cases:
	python3 scripts/exception_cases.py --work $(CHECKS_WORK)/exception_cases --core-period-ns $(CORE_PERIOD_NS)

# Idle power of the whole block at TT, from a simulation of the final netlists in an idle window, on the final
# layouts with the parasitics that sign-off extracts
CHECKS_TOP_TT_SPEF ?= build/signoff/$(TOP_NAME)/parasitics/TT.spef
CHECKS_SLICE_TT_SPEF ?= build/signoff/$(SLICE_NAME)/parasitics/TT.spef
CHECKS_IDLE_REPORT ?= $(CHECKS_REPORTS)/$(TOP_NAME).idle_power.txt
IDLE_POWER = python3 scripts/idle_power.py --core-period-ns $(CORE_PERIOD_NS)

idle-power:
	$(IDLE_POWER) $(CHECKS_IDLE_PART) --top-netlist $(CHECKS_TOP_NETLIST) --slice-netlist $(CHECKS_SLICE_NETLIST) \
	  --top-spef $(CHECKS_TOP_TT_SPEF) --slice-spef $(CHECKS_SLICE_TT_SPEF) --work $(CHECKS_WORK)/idle_power \
	  --report $(CHECKS_IDLE_REPORT)

# The same on the placed databases, with parasitics estimated from the placement. The slice's placement serves all
# four copies.
CHECKS_SLICE_PLACED_DEF ?= build/$(SLICE_NAME)/layout/3_place.def
CHECKS_TOP_PLACED_DEF ?= build/$(TOP_NAME)/$(TOP_NAME)_placed.def
CHECKS_PLACED_LEFS := $(CHECKS_LEF_DIR)/asap7_tech_1x_201209.lef $(CHECKS_CELL_LEFS) \
  $(CHECKS_LEF_DIR)/$(BANK_MACRO).lef $(CHECKS_LEF_DIR)/fakeregfile_64x64.lef $(CHECKS_SLICE_LEF)
CHECKS_SET_RC ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
CHECKS_IDLE_PLACED_REPORT ?= $(CHECKS_REPORTS)/$(TOP_NAME).idle_power_placed.txt

idle-power-placed:
	$(IDLE_POWER) $(CHECKS_IDLE_PART) --top-def $(CHECKS_TOP_PLACED_DEF) --slice-def $(CHECKS_SLICE_PLACED_DEF) \
	  --lef $(CHECKS_PLACED_LEFS) --set-rc $(CHECKS_SET_RC) --work $(CHECKS_WORK)/idle_power_placed \
	  --report $(CHECKS_IDLE_PLACED_REPORT)

# Pin sides of the top's final layout, as CI holds the placed one to them
pin-sides:
	python3 scripts/check_top_pins.py --def $(CHECKS_TOP_FINAL_DEF) --sides

# Generated tables of the test description and the integration notes, from the final layouts and sign-off runs. The
# large part's tables go to a folder of their own beside the base part's.
DOC_LAYOUT ?= the layouts of commit $(shell git describe --always --dirty)
DOC_TABLES := doc/generated$(if $(PART_SUFFIX),/large)
DOC_WORK := build/docs$(PART_SUFFIX)

doc-tables:
	python3 scripts/test_tables.py --layout '$(DOC_LAYOUT)' $(CHECKS_LEVELS) --bank-macro $(BANK_MACRO) \
	  --slice-json $(SLICE_SCAN_JSON) --top-json $(TOP_SCAN_JSON) --slice-netlist $(SLICE_FINAL_NETLIST) \
	  --top-netlist $(TOP_FINAL_NETLIST) --slice-def $(SLICE_FINAL_DEF) --top-def $(TOP_FINAL_DEF) --out $(DOC_TABLES)
	python3 scripts/pin_map.py --layout '$(DOC_LAYOUT)' $(CHECKS_LEVELS) --top-def $(TOP_FINAL_DEF) \
	  --slice-def $(SLICE_FINAL_DEF) --out $(DOC_TABLES)/pin_map.rst
	python3 scripts/port_clock.py --top-run $(CHECKS_TOP_RUN) --slice-run $(CHECKS_SLICE_RUN) \
	  --top-name $(TOP_NAME) --bank-macro $(BANK_MACRO) --layout '$(DOC_LAYOUT)' --work $(DOC_WORK)/port_clock \
	  --out $(DOC_TABLES)/port_clock.rst
	python3 scripts/mbist_cycles.py --top-netlist $(TOP_FINAL_NETLIST) --slice-netlist $(SLICE_FINAL_NETLIST) \
	  $(CHECKS_TOP_BENCH) $(CHECKS_IDENTIFIERS) --work $(CHECKS_WORK)/mbist_cycles --core-period-ns $(CORE_PERIOD_NS)

# Run every check, also after one has failed
own-checks:
	@status=0; \
	for target in $(CHECK_TARGETS); do \
	  echo "own-checks: $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || { status=1; echo "own-checks: $$target FAIL"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "own-checks: PASS"; else echo "own-checks: FAIL"; fi; \
	exit $$status

# Run one check on a bad input, which must fail with every pattern, parted by semicolons
define expect_failure
	@mkdir -p $(CHECKS_WORK)/failures
	@echo "checks-failures: $(1)"
	@log=$(CHECKS_WORK)/failures/$(1).log; \
	if $(3) > $$log 2>&1; then echo "  passed a bad input, see $$log"; exit 1; fi; \
	missing=0; \
	patterns='$(2)'; \
	IFS=';'; for pattern in $$patterns; do \
	  if grep -qF -- "$$pattern" $$log; then echo "  failed as expected: $$pattern"; \
	  else echo "  missing: $$pattern, see $$log"; missing=1; fi; \
	done; \
	exit $$missing
endef

checks-failures:
	$(call expect_failure,flat_timing,4 drivers of loaded nets have no or partial parasitics;func SS: setup slack -,\
	  python3 scripts/flat_timing.py --slice-netlist $(CHECKS_CASES)/flat/hge_slice.v \
	  --top-netlist $(CHECKS_CASES)/flat/hge_top.v --slice-spef SS=$(CHECKS_CASES)/flat/hge_slice.spef \
	  --top-spef SS=$(CHECKS_CASES)/flat/hge_top.spef --sdc-dir $(CHECKS_CASES)/flat --modes func --corners SS \
	  --work $(CHECKS_WORK)/failures/flat_timing)
	$(call expect_failure,flat_timing_missing,FAIL$(comma) missing,\
	  python3 scripts/flat_timing.py --slice-netlist $(CHECKS_CASES)/flat/hge_slice.v \
	  --top-netlist $(CHECKS_CASES)/flat/hge_top.v --slice-spef SS=$(CHECKS_CASES)/flat/no_such.spef \
	  --top-spef SS=$(CHECKS_CASES)/flat/hge_top.spef --sdc-dir $(CHECKS_CASES)/flat --modes func --corners SS \
	  --work $(CHECKS_WORK)/failures/flat_timing_missing)
	$(call expect_failure,mbist_planted_fault,fail bit 19 (u_slice2 bank 3) reads 1 through the TAP and 1 through AHB,\
	  python3 scripts/mbist_netlist_sim.py --top-netlist $(CHECKS_TOP_NETLIST) --slice-netlist $(CHECKS_SLICE_NETLIST) \
	  $(CHECKS_MBIST_PART) --fault '$(CHECKS_FAULT)' --work $(CHECKS_WORK)/failures/mbist_planted_fault \
	  --core-period-ns $(CORE_PERIOD_NS))
	$(call expect_failure,mbist_reset_gated,after the core reset the TAP reads running 0$(comma) done 1 and fail bits 0$(comma) 2$(comma) 11;after the core reset AHB reads running 0$(comma) done 1 and fail bits 0$(comma) 2$(comma) 11,\
	  python3 scripts/mbist_netlist_sim.py --top-netlist $(CHECKS_TOP_NETLIST) --slice-netlist $(CHECKS_SLICE_NETLIST) \
	  $(CHECKS_MBIST_PART) --case reset --stop-clock u_mbist.done --stop-clock u_mbist.fail \
	  --work $(CHECKS_WORK)/failures/mbist_reset_gated \
	  --core-period-ns $(CORE_PERIOD_NS))
	$(call expect_failure,macro_power_low,g_bank[5].sram.macro counts 2.100 mW$(comma) under 2.750 mW;g_bank[0].sram.macro counts 2.700 mW,\
	  python3 scripts/check_macro_power.py --report $(CHECKS_CASES)/power_low.tsv --expect fakeram_256x64=8 \
	  --core-period-ns $(CORE_PERIOD_NS))
	$(call expect_failure,macro_power_low_large,g_bank[3].sram.macro counts 5.400 mW$(comma) under 5.501 mW,\
	  python3 scripts/check_macro_power.py --report $(CHECKS_CASES)/power_low_large.tsv \
	  --config $(CHECKS_CASES)/macro_mw_large.toml --expect fakeram_256x128=8 \
	  --floor fakeram_256x128=$(CHECKS_BANK_FLOOR_MW_large) --core-period-ns $(CORE_PERIOD_NS))
	$(call expect_failure,macro_power_unparsed,line 2 is not an instance row,\
	  python3 scripts/check_macro_power.py --report $(CHECKS_CASES)/power_short_row.tsv --core-period-ns $(CORE_PERIOD_NS))
	$(call expect_failure,macro_power_run_missing,$(CHECKS_CASES)/no_run/power/instances.tsv is missing,\
	  python3 scripts/check_macro_power.py --run $(CHECKS_CASES)/no_run --level hge_slice --core-period-ns $(CORE_PERIOD_NS))
	$(call expect_failure,macro_power_run_period,the run applied core_clk at 1 ns$(comma) not $(CORE_PERIOD_NS) ns,\
	  python3 scripts/check_macro_power.py --run $(CHECKS_CASES)/power_run_1ghz --level hge_slice \
	  --core-period-ns $(CORE_PERIOD_NS))
	$(call expect_failure,ir_drop_run_missing,$(CHECKS_CASES)/no_run/report.json is missing,\
	  python3 scripts/add_ir_drop.py --slice $(CHECKS_CASES)/no_run/report.json --top $(CHECKS_CASES)/ir_top_over.json)
	$(call expect_failure,ir_drop_over,2.450% is over 2.4% at peak,\
	  python3 scripts/add_ir_drop.py --slice $(CHECKS_CASES)/ir_slice.json --top $(CHECKS_CASES)/ir_top_over.json)
	$(call expect_failure,ir_drop_other_part,ir_slice.json is a report of hge_slice$(comma) not of hge_slice_large,\
	  python3 scripts/add_ir_drop.py --slice $(CHECKS_CASES)/ir_slice.json --top $(CHECKS_CASES)/ir_top_over.json \
	  --slice-name hge_slice_large --top-name hge_top_large)
	$(call expect_failure,ir_drop_missing,has no ir_drop_pct,\
	  python3 scripts/add_ir_drop.py --slice $(CHECKS_CASES)/ir_slice.json --top $(CHECKS_CASES)/ir_top_missing.json)
	$(call expect_failure,spine_utilization,3 instances of hge_slice$(comma) expected 4,\
	  python3 scripts/check_utilization.py --def $(CHECKS_CASES)/spine_three_slices.def \
	  --lef $(CHECKS_CELL_LEFS) $(CHECKS_LEF_DIR)/fakeregfile_64x64.lef $(CHECKS_CASES)/slice_abstract.lef)
	$(call expect_failure,lanes_build,not 1365.33 as at LANES/32;latency 26 cycles is over 24,\
	  python3 scripts/lanes_build.py --lanes 6 --design $(CHECKS_CASES)/lanes/design.json \
	  --work $(CHECKS_WORK)/failures/lanes --core-period-ns $(CORE_PERIOD_NS))
	$(call expect_failure,lanes_build_other_part,the hashed run built the large part$(comma) not the base part,\
	  python3 scripts/lanes_build.py --lanes 8 --design $(CHECKS_CASES)/lanes/design_large.json \
	  --package rtl/pkg/hge_pkg_large.sv --part base --work $(CHECKS_WORK)/failures/lanes_other_part \
	  --core-period-ns $(CORE_PERIOD_NS))
	$(call expect_failure,flat_timing_bypass_free,capture SS: setup slack -,\
	  python3 scripts/flat_timing.py $(CHECKS_FLAT_PART) --slice-sdc-dir $(CHECKS_CASES)/flat/slice_bypass_free \
	  --modes capture --corners SS --work $(CHECKS_WORK)/failures/flat_timing_bypass_free)
	$(call expect_failure,flat_timing_unmatched,matches no pin of u_slice0,\
	  python3 scripts/flat_timing.py --slice-netlist $(CHECKS_CASES)/flat/hge_slice.v \
	  --top-netlist $(CHECKS_CASES)/flat/hge_top.v --slice-spef SS=$(CHECKS_CASES)/flat/hge_slice.spef \
	  --top-spef SS=$(CHECKS_CASES)/flat/hge_top.spef --sdc-dir $(CHECKS_CASES)/flat \
	  --slice-sdc-dir $(CHECKS_CASES)/flat/slice_unmatched --modes func --corners SS \
	  --work $(CHECKS_WORK)/failures/flat_timing_unmatched)
	$(call expect_failure,spares_taken_out,no spare cells;spares are 0.00% of the logic cells;no logic cell has a spare,\
	  $(CHECK_SPARES) --def $(CHECKS_CASES)/slice_no_spares.def --lef $(CHECKS_CELL_LEFS))
	$(call expect_failure,spares_redundant_cluster,cluster 02 is redundant,\
	  $(CHECK_SPARES_PLACED) --def $(CHECKS_CASES)/spares_redundant_cluster.def --lef $(CHECKS_CELL_LEFS))
	$(call expect_failure,mbist_fault_unlisted,case fixed read 4982280805 and 4982280805$(comma) expected 4982200805,\
	  python3 scripts/mbist_fault_runs.py $(CHECKS_BENCH_SOURCES) --seeds 13 --extra-fault \
	  --work $(CHECKS_WORK)/failures/mbist_faults \
	  --core-period-ns $(CORE_PERIOD_NS))
	$(call expect_failure,spare_register_select_inverted,the register is wrong in,\
	  python3 scripts/check_spare_netlists.py --netlist tests/cases/spares/cluster_select_inverted.txt \
	  --lib $(CHECKS_SPARE_LIBS))
	$(call expect_failure,idle_power_gates_open,idle_power: 32 clock gates held open;mW is over 20 mW,\
	  $(IDLE_POWER) $(CHECKS_IDLE_PART) --top-netlist $(CHECKS_TOP_NETLIST) --slice-netlist $(CHECKS_SLICE_NETLIST) \
	  --top-spef $(CHECKS_TOP_TT_SPEF) --slice-spef $(CHECKS_SLICE_TT_SPEF) --force-open '*macro_gate*' \
	  --work $(CHECKS_WORK)/failures/idle_power_gates_open)
	$(call expect_failure,pin_sides,pin feat_data[3] is on the south edge$(comma) not the north;pin tdo is on the south edge,\
	  python3 scripts/check_top_pins.py --def $(CHECKS_CASES)/pins_wrong_side.def --sides)
	bash scripts/show_doc_failures.sh
	@echo "checks-failures: every check failed on its bad input"
