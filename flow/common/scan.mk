# Scan and test-structure checks

SLICE_SCAN_JSON ?= $(SLICE_FINAL)/scan_chains.json
TOP_SCAN_JSON ?= build/hge_top/scan_chains.json
TOP_FINAL_NETLIST ?= build/hge_top/hge_top.v
SLICE_FINAL_DEF ?= $(SLICE_FINAL)/hge_slice.def
SLICE_FINAL_NETLIST ?= $(SLICE_FINAL)/hge_slice.v
SCAN_SYNC_FIRST_STAGE ?= *.stage*

.PHONY: hge_slice-scan hge_slice-scan-sim hge_slice-cells hge_top-scan hge_top-scan-sim hge_top-fourstate scan-failures

# Slice chains on the routed slice: balance, latches, and a shift through every chain
hge_slice-scan: $(SLICE_SCAN_JSON) $(SLICE_FINAL_DEF)
	python3 scripts/check_scan.py --json $(SLICE_SCAN_JSON) --chains $(SCAN_CHAINS) --def $(SLICE_FINAL_DEF)

hge_slice-scan-sim: $(SLICE_SCAN_JSON) $(SLICE_FINAL_DEF)
	python3 scripts/scan_shift_sim.py --netlist $(SLICE_FINAL_NETLIST) --top hge_slice --json $(SLICE_SCAN_JSON) \
	  --chains $(SCAN_CHAINS) --work build/scan/hge_slice

# Threshold and hold-buffer shares
hge_slice-cells: $(SLICE_FINAL_DEF)
	python3 scripts/check_cells.py --def $(SLICE_FINAL_DEF) --lib $(LIB_FILES)

# Top chains 64 to 75, then all 76 through the four slices
hge_top-scan: $(TOP_SCAN_JSON)
	python3 scripts/check_scan.py --json $(TOP_SCAN_JSON) --first 64 --chains 12 \
	  --sync-first-stage '$(SCAN_SYNC_FIRST_STAGE)'

hge_top-scan-sim: $(TOP_SCAN_JSON) $(SLICE_SCAN_JSON)
	python3 scripts/scan_shift_sim.py --netlist $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) --top hge_top --chains 76 \
	  --json $(TOP_SCAN_JSON) $(foreach offset,0 16 32 48,--json $(SLICE_SCAN_JSON):$(offset)) \
	  --hold core_rst_n=1 --hold fabric_rst_n=1 --work build/scan/hge_top

# Control outputs after each reset, on the RTL
hge_top-fourstate:
	python3 scripts/fourstate_reset.py --work build/scan/fourstate_rtl

# Every check above on its bad input
scan-failures:
	scripts/show_scan_failures.sh build/scan/failures
