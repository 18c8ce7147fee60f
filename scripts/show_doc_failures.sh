#!/bin/sh
# Table scripts on bad inputs
set -u

cd "$(dirname "$0")/.."
cases=tests/cases/docs
work=${1:-build/docs/failures}
mkdir -p "$work"
status=0
tag=show_doc_failures
. scripts/expect_failure.sh

expect_failure chain_order "chain 8: net scan_in[8] reaches neither b nor a lockup latch
test_tables: FAIL" \
    python3 scripts/test_tables.py --slice-chains 2 --top-chains 1 --slice-json $cases/slice_chains.json \
    --top-json $cases/top_chains_swapped.json --slice-netlist $cases/scan_only/slice/layout/final.v \
    --top-netlist $cases/scan_only/top/layout/final.v \
    --slice-def $cases/no_units.def --top-def $cases/no_units.def --layout 'a bad input' --out "$work/tables"

expect_failure pin_off_edge "a pin at 136.040, 5.000 um lies on no edge
pin_map: FAIL" \
    python3 scripts/pin_map.py --top-def $cases/pin_off_edge.def --slice-def $cases/slice_outline.def \
    --layout 'a bad input' --out "$work/pin_map.rst"

expect_failure port_clock_no_parasitics "port_clock: missing
port_clock: FAIL" \
    python3 scripts/port_clock.py --top-run $cases/scan_only/top --slice-run $cases/scan_only/slice \
    --sdc $cases/scan_only/func.sdc --corners FF --layout 'a bad input' --work "$work/port_clock_no_parasitics" \
    --out "$work/port_clock_no_parasitics.rst"

expect_failure port_clock_scan_only "samples in reaches no register at SS
AHB-Lite reaches no register at SS
port_clock: FAIL" \
    python3 scripts/port_clock.py --top-run $cases/scan_only/top --slice-run $cases/scan_only/slice \
    --sdc $cases/scan_only/func.sdc --corners SS --layout 'a bad input' --work "$work/port_clock_scan_only" \
    --out "$work/port_clock_scan_only.rst"

expect_failure mbist_cycles_no_probe "0 registers named u_control.mbist_start in the top netlist
mbist_cycles: FAIL" \
    env CHECKS_SIMULATOR=true python3 scripts/mbist_cycles.py --top-netlist $cases/scan_only/top/layout/final.v \
    --slice-netlist $cases/scan_only/slice/layout/final.v --work "$work/mbist_cycles"

if [ $status -eq 0 ]; then
    echo "show_doc_failures: every script failed on its bad input"
else
    echo "show_doc_failures: FAIL, a script did not fail as it should"
fi
exit $status
