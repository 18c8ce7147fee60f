# Project checks beside sign-off

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(CHECKS_ROOT)/tools/checks.mk

CHECKS_WORK ?= build/checks
comma := ,
CHECKS_CASES := tests/cases/checks
CHECKS_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECKS_CELL_LEFS := $(foreach vt,L R SL,$(CHECKS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Final netlists and the top's layout, as the level flows write them
CHECKS_SLICE_NETLIST ?= build/hge_slice/final/hge_slice.v
CHECKS_TOP_NETLIST ?= build/hge_top/final/hge_top.v
CHECKS_TOP_DEF ?= $(firstword $(wildcard build/hge_top/final/hge_top.def) build/hge_top/hge_top_placed.def)
CHECKS_SLICE_LEF ?= $(if $(HGE_SLICE_LEF),$(HGE_SLICE_LEF),build/hge_slice/views/hge_slice.lef)
CHECKS_FAULT := u_slice2/g_bank[3].sram.macro=$(CHECKS_CASES)/fakeram_256x64_stuck.sv

CHECK_TARGETS := flat-timing mbist-netlist-sim mbist-faults macro-power ir-drop spine-utilization spare-cells spare-netlists \
  lanes-build exception-cases idle-power

.PHONY: own-checks checks-failures doc-tables idle-power-placed $(CHECK_TARGETS)

# Setup and hold of the whole design, every mode at SS and FF
flat-timing:
	python3 scripts/flat_timing.py --work $(CHECKS_WORK)/flat_timing

# MBIST through the TAP and AHB on the final netlists, clean, with faults planted in the macro models, and with the
# same faults followed by a core reset alone, with the result lines and the netlists read in a report.
# Result files go to the build, so that no step of a release run changes a committed file.
CHECKS_REPORTS := build/reports
CHECKS_MBIST_REPORT ?= $(CHECKS_REPORTS)/hge_top.mbist.txt

mbist-netlist-sim:
	@mkdir -p $(CHECKS_WORK)/mbist_sim $(CHECKS_REPORTS)
	@status=0; python3 scripts/mbist_netlist_sim.py --top-netlist $(CHECKS_TOP_NETLIST) \
	  --slice-netlist $(CHECKS_SLICE_NETLIST) --case clean --case faults --case reset --work $(CHECKS_WORK)/mbist_sim \
	  --core-period-ns $(CORE_PERIOD_NS) > $(CHECKS_WORK)/mbist_sim/run.log 2>&1 || status=$$?; \
	cat $(CHECKS_WORK)/mbist_sim/run.log; \
	{ echo "hge_top: MBIST through the TAP and AHB on the final netlists of both levels, clean, with planted faults, and with planted faults and a core reset after the run"; \
	  echo "commit $$(git describe --always --dirty)"; \
	  for file in $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST); do echo "$$(sha256sum $$file | cut -c1-16)  $$file"; done; \
	  grep -E '^  |^mbist_netlist_sim: ' $(CHECKS_WORK)/mbist_sim/run.log | sed 's/ on .*, log in .*//'; } \
	  > $(CHECKS_MBIST_REPORT); \
	echo "mbist-netlist-sim: result lines in $(CHECKS_MBIST_REPORT)"; \
	exit $$status

# MBIST on the RTL with stuck and coupled cells planted in the macro models, which sign-off's bench cannot hold
mbist-faults:
	python3 scripts/mbist_fault_runs.py --work $(CHECKS_WORK)/mbist_faults --core-period-ns $(CORE_PERIOD_NS)

# Power of every macro in the power reports of the sign-off runs that make signoff starts, against floors at the
# core period, which the runs must have applied
CHECKS_SLICE_RUN ?= build/signoff/hge_slice
CHECKS_TOP_RUN ?= build/signoff/hge_top

macro-power:
	python3 scripts/check_macro_power.py --run $(CHECKS_SLICE_RUN) --level hge_slice --config signoff/hge_slice.toml \
	  --expect fakeram_256x64=8 --core-period-ns $(CORE_PERIOD_NS)
	python3 scripts/check_macro_power.py --run $(CHECKS_TOP_RUN) --level hge_top --config signoff/hge_top.toml \
	  --expect fakeregfile_64x64=8 --core-period-ns $(CORE_PERIOD_NS)

# Static drop of both levels together
ir-drop:
	python3 scripts/add_ir_drop.py --slice $(CHECKS_SLICE_RUN)/report.json --top $(CHECKS_TOP_RUN)/report.json

# Spine utilization of the top; the slice's is in hge_slice-check
spine-utilization:
	python3 scripts/check_utilization.py --def $(CHECKS_TOP_DEF) \
	  --lef $(CHECKS_CELL_LEFS) $(CHECKS_LEF_DIR)/fakeregfile_64x64.lef $(CHECKS_SLICE_LEF)

# Spare-cell check with the limits of the spares' settings, also run on each level's placed DEF in CI
CHECK_SPARES = python3 $(CHECKS_ROOT)/scripts/check_spares.py --mix $(SPARE_MIX) --share $(SPARE_SHARE) \
  --reach $(SPARE_REACH) --clearance $(SPARE_CLEARANCE) \
  $(if $(SPARE_AVOID),--avoid $(foreach pattern,$(SPARE_AVOID),'$(pattern)') --avoid-distance $(SPARE_AVOID_DISTANCE))

# On a placed layout the clusters are also judged for redundancy, against what placement covers
CHECK_SPARES_PLACED = $(CHECK_SPARES) --growth $(SPARE_GROWTH) --spread $(SPARE_SPREAD) --margin $(SPARE_REACH_MARGIN)

# Spare cells of both levels' final layouts, the top also after the slice has failed
CHECKS_SLICE_DEF ?= build/hge_slice/final/hge_slice.def
CHECKS_TOP_FINAL_DEF ?= build/hge_top/final/hge_top.def

spare-cells:
	@status=0; \
	$(CHECK_SPARES) --def $(CHECKS_SLICE_DEF) --lef $(CHECKS_CELL_LEFS) $(CHECKS_LEF_DIR)/fakeram_256x64.lef || status=1; \
	$(CHECK_SPARES) --def $(CHECKS_TOP_FINAL_DEF) \
	  --lef $(CHECKS_CELL_LEFS) $(CHECKS_LEF_DIR)/fakeregfile_64x64.lef $(CHECKS_SLICE_LEF) || status=1; \
	exit $$status

# A register with a load enable and a 2-bit compare from one cluster's cells, simulated on their Liberty functions
CHECKS_SPARE_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_*)

spare-netlists:
	python3 scripts/check_spare_netlists.py --netlist tests/cases/spares/cluster.txt --lib $(CHECKS_SPARE_LIBS)

# Bench builds at LANES 4 to 8, outside the signed-off configuration
lanes-build:
	python3 scripts/lanes_build.py --work $(CHECKS_WORK)/lanes --core-period-ns $(CORE_PERIOD_NS)

# Exception assertions on good and bad port activity
exception-cases:
	python3 scripts/exception_cases.py --work $(CHECKS_WORK)/exception_cases --core-period-ns $(CORE_PERIOD_NS)

# Idle power of the whole block at TT, from a simulation of the final netlists in an idle window, on the final
# layouts with the parasitics that sign-off extracts
CHECKS_TOP_TT_SPEF ?= build/signoff/hge_top/parasitics/TT.spef
CHECKS_SLICE_TT_SPEF ?= build/signoff/hge_slice/parasitics/TT.spef
CHECKS_IDLE_REPORT ?= $(CHECKS_REPORTS)/hge_top.idle_power.txt
IDLE_POWER = python3 scripts/idle_power.py --core-period-ns $(CORE_PERIOD_NS)

idle-power:
	$(IDLE_POWER) --top-netlist $(CHECKS_TOP_NETLIST) --slice-netlist $(CHECKS_SLICE_NETLIST) \
	  --top-spef $(CHECKS_TOP_TT_SPEF) --slice-spef $(CHECKS_SLICE_TT_SPEF) --work $(CHECKS_WORK)/idle_power \
	  --report $(CHECKS_IDLE_REPORT)

# The same on the placed databases, with parasitics estimated from the placement. The slice's placement serves all
# four copies.
CHECKS_SLICE_PLACED_DEF ?= build/hge_slice/layout/3_place.def
CHECKS_TOP_PLACED_DEF ?= build/hge_top/hge_top_placed.def
CHECKS_PLACED_LEFS := $(CHECKS_LEF_DIR)/asap7_tech_1x_201209.lef $(CHECKS_CELL_LEFS) \
  $(CHECKS_LEF_DIR)/fakeram_256x64.lef $(CHECKS_LEF_DIR)/fakeregfile_64x64.lef $(CHECKS_SLICE_LEF)
CHECKS_SET_RC ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
CHECKS_IDLE_PLACED_REPORT ?= $(CHECKS_REPORTS)/hge_top.idle_power_placed.txt

idle-power-placed:
	$(IDLE_POWER) --top-def $(CHECKS_TOP_PLACED_DEF) --slice-def $(CHECKS_SLICE_PLACED_DEF) \
	  --lef $(CHECKS_PLACED_LEFS) --set-rc $(CHECKS_SET_RC) --work $(CHECKS_WORK)/idle_power_placed \
	  --report $(CHECKS_IDLE_PLACED_REPORT)

# Generated tables of the test description and the integration notes, from the final layouts and sign-off runs
DOC_LAYOUT ?= the layouts of commit $(shell git describe --always --dirty)

doc-tables:
	python3 scripts/test_tables.py --layout '$(DOC_LAYOUT)'
	python3 scripts/pin_map.py --layout '$(DOC_LAYOUT)'
	python3 scripts/port_clock.py --top-run build/signoff/hge_top --slice-run build/signoff/hge_slice --layout '$(DOC_LAYOUT)'
	python3 scripts/mbist_cycles.py --work $(CHECKS_WORK)/mbist_cycles --core-period-ns $(CORE_PERIOD_NS)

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
	  --fault '$(CHECKS_FAULT)' --work $(CHECKS_WORK)/failures/mbist_planted_fault --core-period-ns $(CORE_PERIOD_NS))
	$(call expect_failure,mbist_reset_gated,after the core reset the TAP reads running 0$(comma) done 1 and fail bits 0$(comma) 2$(comma) 11;after the core reset AHB reads running 0$(comma) done 1 and fail bits 0$(comma) 2$(comma) 11,\
	  python3 scripts/mbist_netlist_sim.py --top-netlist $(CHECKS_TOP_NETLIST) --slice-netlist $(CHECKS_SLICE_NETLIST) \
	  --case reset --stop-clock u_mbist.done --stop-clock u_mbist.fail --work $(CHECKS_WORK)/failures/mbist_reset_gated \
	  --core-period-ns $(CORE_PERIOD_NS))
	$(call expect_failure,macro_power_low,g_bank[5].sram.macro counts 2.100 mW$(comma) under 2.750 mW;g_bank[0].sram.macro counts 2.700 mW,\
	  python3 scripts/check_macro_power.py --report $(CHECKS_CASES)/power_low.tsv --expect fakeram_256x64=8 \
	  --core-period-ns $(CORE_PERIOD_NS))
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
	$(call expect_failure,ir_drop_missing,has no ir_drop_pct,\
	  python3 scripts/add_ir_drop.py --slice $(CHECKS_CASES)/ir_slice.json --top $(CHECKS_CASES)/ir_top_missing.json)
	$(call expect_failure,spine_utilization,3 instances of hge_slice$(comma) expected 4,\
	  python3 scripts/check_utilization.py --def $(CHECKS_CASES)/spine_three_slices.def \
	  --lef $(CHECKS_CELL_LEFS) $(CHECKS_LEF_DIR)/fakeregfile_64x64.lef $(CHECKS_CASES)/slice_abstract.lef)
	$(call expect_failure,lanes_build,not 1365.33 as at LANES/32;latency 26 cycles is over 24,\
	  python3 scripts/lanes_build.py --lanes 6 --design $(CHECKS_CASES)/lanes/design.json \
	  --work $(CHECKS_WORK)/failures/lanes --core-period-ns $(CORE_PERIOD_NS))
	$(call expect_failure,flat_timing_bypass_free,capture SS: setup slack -,\
	  python3 scripts/flat_timing.py --slice-sdc-dir $(CHECKS_CASES)/flat/slice_bypass_free --modes capture \
	  --corners SS --work $(CHECKS_WORK)/failures/flat_timing_bypass_free)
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
	  python3 scripts/mbist_fault_runs.py --seeds 13 --extra-fault --work $(CHECKS_WORK)/failures/mbist_faults \
	  --core-period-ns $(CORE_PERIOD_NS))
	$(call expect_failure,spare_register_select_inverted,the register is wrong in,\
	  python3 scripts/check_spare_netlists.py --netlist tests/cases/spares/cluster_select_inverted.txt \
	  --lib $(CHECKS_SPARE_LIBS))
	$(call expect_failure,idle_power_gates_open,idle_power: 32 clock gates held open;mW is over 20 mW,\
	  $(IDLE_POWER) --top-netlist $(CHECKS_TOP_NETLIST) --slice-netlist $(CHECKS_SLICE_NETLIST) \
	  --top-spef $(CHECKS_TOP_TT_SPEF) --slice-spef $(CHECKS_SLICE_TT_SPEF) --force-open '*macro_gate*' \
	  --work $(CHECKS_WORK)/failures/idle_power_gates_open)
	bash scripts/show_doc_failures.sh
	@echo "checks-failures: every check failed on its bad input"
