# Scan and test-structure checks

SLICE_SCAN_JSON ?= $(SLICE_FINAL)/scan_chains.json
TOP_SCAN_JSON ?= build/hge_top/scan_chains.json
TOP_FINAL_NETLIST ?= build/hge_top/final/hge_top.v
TOP_FINAL_DEF ?= $(HGE_ROOT)/build/hge_top/final/hge_top.def
SLICE_FINAL_DEF ?= $(SLICE_FINAL)/hge_slice.def
SLICE_FINAL_NETLIST ?= $(SLICE_FINAL)/hge_slice.v
SCAN_SYNC_FIRST_STAGE ?= *.stage*
SCAN_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SCAN_CELL_LEFS := $(foreach vt,L R SL,$(SCAN_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SCAN_CHAIN_DIR := build/scan/chains
SLICE_CHAIN_FILE := $(SCAN_CHAIN_DIR)/hge_slice.json
TOP_CHAIN_FILE := $(SCAN_CHAIN_DIR)/hge_top.json
SCAN_REPORTS := build/reports
TOP_SCAN_WORK ?= build/scan/hge_top
TOP_SCAN_REPORT ?= $(SCAN_REPORTS)/hge_top.scan.txt
SCAN_CHECKER := rtl/pkg/hge_pkg.sv tb/hge_tb_exceptions.sv

# Run a simulation, keep its log, and write its summary and result lines, with the inputs it read, into a report
define scan_report
	@mkdir -p $(3) $(dir $(2))
	@status=0; $(4) > $(3)/run.log 2>&1 || status=$$?; \
	grep -v '^  chain' $(3)/run.log; \
	{ echo "$(1): scan shift simulation through every chain of the final netlist"; \
	  echo "commit $$(git describe --always --dirty)"; \
	  for file in $(5); do echo "$$(sha256sum $$file | cut -c1-16)  $$file"; done; \
	  grep -E '^scan_shift_sim: ' $(3)/run.log | grep -v ', log in '; \
	  grep -E 'FAIL$$' $(3)/run.log | grep '^  chain'; } > $(2); \
	echo "$(1): result lines in $(2)"; \
	exit $$status
endef

.PHONY: hge_slice-scan hge_slice-scan-sim hge_slice-cells hge_top-scan hge_top-scan-sim hge_top-fourstate \
  hge_top-fourstate-netlist scan-failures

# Slice chains on the routed slice: balance, latches, and a shift through every chain
hge_slice-scan: $(SLICE_SCAN_JSON) $(SLICE_FINAL_DEF)
	python3 scripts/check_scan.py --json $(SLICE_SCAN_JSON) --chains $(SCAN_CHAINS) --def $(SLICE_FINAL_DEF)

hge_slice-scan-sim: $(SLICE_CHAIN_FILE)
	$(call scan_report,hge_slice,$(SCAN_REPORTS)/hge_slice.scan.txt,build/scan/hge_slice,\
	  python3 scripts/scan_shift_sim.py --netlist $(SLICE_FINAL_NETLIST) --top hge_slice --json $(SLICE_CHAIN_FILE) \
	  --chains $(SCAN_CHAINS) --checker $(SCAN_CHECKER) tb/hge_tb_exceptions_bind_slice.sv --work build/scan/hge_slice \
	  --core-period-ns $(CORE_PERIOD_NS),\
	  $(SLICE_FINAL_NETLIST) $(SLICE_CHAIN_FILE))

# Chains of each level, traced through its final netlist and held to the stitched order
$(SLICE_CHAIN_FILE): $(SLICE_SCAN_JSON) $(SLICE_FINAL_DEF) scripts/scan_chain_file.py
	@mkdir -p $(@D)
	python3 scripts/scan_chain_file.py --netlist $(SLICE_FINAL_NETLIST) --top hge_slice --description $(SLICE_SCAN_JSON) \
	  --lef $(SCAN_CELL_LEFS) $(SCAN_LEF_DIR)/fakeram_256x64.lef --def $(SLICE_FINAL_DEF) --out $@

$(TOP_CHAIN_FILE): $(TOP_SCAN_JSON) $(TOP_FINAL_DEF) $(SLICE_CHAIN_FILE) scripts/scan_chain_file.py
	@mkdir -p $(@D)
	python3 scripts/scan_chain_file.py --netlist $(TOP_FINAL_NETLIST) --top hge_top --description $(TOP_SCAN_JSON) \
	  --lef $(SCAN_CELL_LEFS) $(SCAN_LEF_DIR)/fakeregfile_64x64.lef $(SLICE_VIEWS)/hge_slice.lef --def $(TOP_FINAL_DEF) \
	  --block u_slice0=$(SLICE_CHAIN_FILE):0 --block u_slice1=$(SLICE_CHAIN_FILE):16 \
	  --block u_slice2=$(SLICE_CHAIN_FILE):32 --block u_slice3=$(SLICE_CHAIN_FILE):48 --out $@

# Threshold and hold-buffer shares
hge_slice-cells: $(SLICE_FINAL_DEF)
	python3 scripts/check_cells.py --def $(SLICE_FINAL_DEF) --lib $(LIB_FILES)

# Top chains 64 to 75, then all 76 through the four slices. The top's shift runs with tck, between a load of SCAN_CFG
# through the TAP and its read-back.
hge_top-scan: $(TOP_SCAN_JSON)
	python3 scripts/check_scan.py --json $(TOP_SCAN_JSON) --first 64 --chains 12 \
	  --sync-first-stage '$(SCAN_SYNC_FIRST_STAGE)'

hge_top-scan-sim: $(TOP_CHAIN_FILE)
	$(call scan_report,hge_top,$(TOP_SCAN_REPORT),$(TOP_SCAN_WORK),\
	  python3 scripts/scan_shift_sim.py --netlist $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) --top hge_top --chains 76 \
	  --json $(TOP_CHAIN_FILE) --hold core_rst_n=1 --hold fabric_rst_n=1 --tap --work $(TOP_SCAN_WORK) \
	  --checker $(SCAN_CHECKER) tb/hge_tb_exceptions_bind_top.sv tb/hge_tb_exceptions_bind_slice.sv \
	  --core-period-ns $(CORE_PERIOD_NS),\
	  $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) $(TOP_CHAIN_FILE))

# Control outputs after each reset, on the RTL and on the final netlists of both levels
hge_top-fourstate:
	python3 scripts/fourstate_reset.py --work build/scan/fourstate_rtl --core-period-ns $(CORE_PERIOD_NS)

hge_top-fourstate-netlist: $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST)
	python3 scripts/fourstate_reset.py --design $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) \
	  --work build/scan/fourstate_netlist --core-period-ns $(CORE_PERIOD_NS)

# Every check above on its bad input. In the last, the instruction and SCAN_CFG take tdi at each tck edge of the
# shift, as TAP registers behind a gate that scan_en opens would.
SCAN_FAILURES_WORK ?= build/scan/failures

scan-failures: $(TOP_CHAIN_FILE)
	scripts/show_scan_failures.sh $(SCAN_FAILURES_WORK)
	$(call expect_failure,scan_tap_loads_in_shift,the instruction or SCAN_CFG changed in shift;SCAN_CFG reads 0 after shift,\
	  python3 scripts/scan_shift_sim.py --netlist $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) --top hge_top --chains 76 \
	  --json $(TOP_CHAIN_FILE) --hold core_rst_n=1 --hold fabric_rst_n=1 --tap \
	  --load-in-shift u_control.u_tap.instruction --load-in-shift u_control.u_tap.scan_ram_bypass \
	  --work $(SCAN_FAILURES_WORK)/tap_loads_in_shift --core-period-ns $(CORE_PERIOD_NS))
