# Scan and test-structure checks

SLICE_SCAN_JSON ?= $(SLICE_FINAL)/scan_chains.json
TOP_SCAN_JSON ?= build/$(TOP_NAME)/scan_chains.json
TOP_FINAL_NETLIST ?= build/$(TOP_NAME)/final/$(TOP_NAME).v
TOP_FINAL_DEF ?= $(HGE_ROOT)/build/$(TOP_NAME)/final/$(TOP_NAME).def
SLICE_FINAL_DEF ?= $(SLICE_FINAL)/$(SLICE_NAME).def
SLICE_FINAL_NETLIST ?= $(SLICE_FINAL)/$(SLICE_NAME).v
SCAN_SYNC_FIRST_STAGE ?= *.stage*
SCAN_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SCAN_CELL_LEFS := $(foreach vt,L R SL,$(SCAN_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SCAN_CHAIN_DIR := $(PART_SCAN)/chains
SLICE_CHAIN_FILE := $(SCAN_CHAIN_DIR)/$(SLICE_NAME).json
TOP_CHAIN_FILE := $(SCAN_CHAIN_DIR)/$(TOP_NAME).json
SCAN_REPORTS := $(PART_REPORTS)
TOP_SCAN_WORK ?= $(PART_SCAN)/$(TOP_NAME)
TOP_SCAN_REPORT ?= $(SCAN_REPORTS)/$(TOP_NAME).scan.txt
SCAN_CHECKER := $(PART_PACKAGE) tb/hge_tb_exceptions.sv
SCAN_BIND_SLICE := tb/hge_tb_exceptions_bind_$(SLICE_NAME:hge_%=%).sv
SCAN_BIND_TOP := tb/hge_tb_exceptions_bind_$(TOP_NAME:hge_%=%).sv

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
	$(call scan_report,$(SLICE_NAME),$(SCAN_REPORTS)/$(SLICE_NAME).scan.txt,$(PART_SCAN)/$(SLICE_NAME),\
	  python3 scripts/scan_shift_sim.py --netlist $(SLICE_FINAL_NETLIST) --top $(SLICE_NAME) --json $(SLICE_CHAIN_FILE) \
	  --chains $(SCAN_CHAINS) --checker $(SCAN_CHECKER) $(SCAN_BIND_SLICE) --work $(PART_SCAN)/$(SLICE_NAME) \
	  --models $(CHECKS_MODELS) --core-period-ns $(CORE_PERIOD_NS),\
	  $(SLICE_FINAL_NETLIST) $(SLICE_CHAIN_FILE))

# Chains of each level, traced through its final netlist and held to the stitched order
$(SLICE_CHAIN_FILE): $(SLICE_SCAN_JSON) $(SLICE_FINAL_DEF) scripts/scan_chain_file.py
	@mkdir -p $(@D)
	python3 scripts/scan_chain_file.py --netlist $(SLICE_FINAL_NETLIST) --top $(SLICE_NAME) --description $(SLICE_SCAN_JSON) \
	  --lef $(SCAN_CELL_LEFS) $(SCAN_LEF_DIR)/$(BANK_MACRO).lef --def $(SLICE_FINAL_DEF) --out $@

$(TOP_CHAIN_FILE): $(TOP_SCAN_JSON) $(TOP_FINAL_DEF) $(SLICE_CHAIN_FILE) scripts/scan_chain_file.py
	@mkdir -p $(@D)
	python3 scripts/scan_chain_file.py --netlist $(TOP_FINAL_NETLIST) --top $(TOP_NAME) --description $(TOP_SCAN_JSON) \
	  --lef $(SCAN_CELL_LEFS) $(SCAN_LEF_DIR)/fakeregfile_64x64.lef $(SLICE_VIEWS)/$(SLICE_NAME).lef --def $(TOP_FINAL_DEF) \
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
	$(call scan_report,$(TOP_NAME),$(TOP_SCAN_REPORT),$(TOP_SCAN_WORK),\
	  python3 scripts/scan_shift_sim.py --netlist $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) --top $(TOP_NAME) --chains 76 \
	  --json $(TOP_CHAIN_FILE) --hold core_rst_n=1 --hold fabric_rst_n=1 --tap --work $(TOP_SCAN_WORK) \
	  --checker $(SCAN_CHECKER) $(SCAN_BIND_TOP) $(SCAN_BIND_SLICE) \
	  --models $(CHECKS_MODELS) --core-period-ns $(CORE_PERIOD_NS),\
	  $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) $(TOP_CHAIN_FILE))

# Control outputs after each reset, on the RTL and on the final netlists of both levels
SCAN_RTL = $(PART_PACKAGE) $(filter-out $(PART_PACKAGE),$(sort $(PART_SLICE_RTL) $(PART_TOP_RTL)))

hge_top-fourstate:
	python3 scripts/fourstate_reset.py --sources $(SCAN_RTL) $(CHECKS_TOP_BENCH) --work $(PART_SCAN)/fourstate_rtl \
	  --core-period-ns $(CORE_PERIOD_NS)

hge_top-fourstate-netlist: $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST)
	python3 scripts/fourstate_reset.py --design $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) $(CHECKS_TOP_BENCH) \
	  --work $(PART_SCAN)/fourstate_netlist --core-period-ns $(CORE_PERIOD_NS)

# Every check above on its bad input. In the last, the instruction and SCAN_CFG take tdi at each tck edge of the
# shift, as TAP registers behind a gate that scan_en opens would.
SCAN_FAILURES_WORK ?= $(PART_SCAN)/failures

scan-failures: $(TOP_CHAIN_FILE)
	scripts/show_scan_failures.sh $(SCAN_FAILURES_WORK)
	$(call expect_failure,scan_tap_loads_in_shift,the instruction or SCAN_CFG changed in shift;SCAN_CFG reads 0 after shift,\
	  python3 scripts/scan_shift_sim.py --netlist $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) --top $(TOP_NAME) --chains 76 \
	  --json $(TOP_CHAIN_FILE) --hold core_rst_n=1 --hold fabric_rst_n=1 --tap \
	  --load-in-shift u_control.u_tap.instruction --load-in-shift u_control.u_tap.scan_ram_bypass \
	  --models $(CHECKS_MODELS) --work $(SCAN_FAILURES_WORK)/tap_loads_in_shift --core-period-ns $(CORE_PERIOD_NS))
