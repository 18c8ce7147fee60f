# Simulator of the scan and reset checks

export SCAN_SIMULATOR = $(HGE_ROOT)/tools/scan_sim.sh
