#!/bin/sh
# Scan and cell checks on bad inputs
set -u

cd "$(dirname "$0")/.."
cases=tests/cases/scan
work=${1:-build/scan/failures}
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$work"
status=0
tag=show_scan_failures
. scripts/expect_failure.sh

expect_failure check_scan "lengths spread 25.00%, over 2.0%
chain 1: no lockup latch at the domain change after position 0
chain 2: run ends on synchronizer first stage" \
    python3 scripts/check_scan.py --json $cases/bad_chains.json --chains 3 --sync-first-stage '*.stage*'

expect_failure scan_shift_sim_broken "chain 1: 36 mismatches" \
    python3 scripts/scan_shift_sim.py --netlist $cases/broken_chain.v --top broken_chain \
    --json $cases/broken_chain.json --chains 2 --work "$work/broken_chain"

expect_failure scan_shift_sim_missing "chains [2] are not described" \
    python3 scripts/scan_shift_sim.py --netlist $cases/broken_chain.v --top broken_chain \
    --json $cases/broken_chain.json --chains 3 --work "$work/missing_chain"

expect_failure scan_shift_sim_no_simulator "the simulator did not run" \
    env SCAN_SIMULATOR=$work/no_simulator python3 scripts/scan_shift_sim.py --netlist $cases/broken_chain.v \
    --top broken_chain --json $cases/broken_chain.json --chains 2 --work "$work/no_simulator_run"

expect_failure fourstate_reset "tdo unknown in 560 of 560 samples after power-up" \
    python3 scripts/fourstate_reset.py --design $cases/fourstate_x_top.sv --work "$work/fourstate"

expect_failure check_cells "SLVT share 37.50% is over 25.0%
hold buffers take 21.28% of cell area, not under 8.0%" \
    python3 scripts/check_cells.py --netlist $cases/cells_over.v \
    --lib $lib_dir/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*

if [ $status -eq 0 ]; then
    echo "show_scan_failures: every check failed on its bad input"
else
    echo "show_scan_failures: FAIL, a check did not fail as it should"
fi
exit $status
