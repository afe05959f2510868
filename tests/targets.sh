#!/bin/bash
# Project targets from the flow's reports and database: targets.sh [--self-test | FLOW_BUILD [DATABASE]]
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/checks/targets
mkdir -p $build
run() {
    openroad -python -no_init -exit tests/targets.py "$@" 2>&1 \
        | grep -v -E '^(OpenROAD [0-9]|Features included|This program is|Components of|\[WARNING ORD-0039\]|swig/python)'
}

if [ "${1:-}" != "--self-test" ]; then
    flow=${1:-build/flow}
    database=${2:-$flow/4_place.odb}
    run $flow/reports/2_floorplan.txt $database $flow/reports/scan_chains.tsv
    exit
fi

# Bad inputs: unbalanced chains and a floorplan report without its utilization line,
# then a chain file with a line that does not parse
grep -v '^starting utilization' build/flow/reports/2_floorplan.txt > $build/floorplan_cut.txt
run $build/floorplan_cut.txt build/flow/4_place.odb tests/cases/scan_chains_unbalanced.tsv \
    > $build/self_test.log || true
run build/flow/reports/2_floorplan.txt build/flow/4_place.odb tests/cases/scan_chains_unparsed.tsv \
    >> $build/self_test.log || true
grep FAIL $build/self_test.log
for name in 'starting_utilization_pct: .*no starting utilization' 'scan_chain_spread_pct 10.0' 'scan_chains: .*unparsed'; do
    grep -q "^FAIL $name" $build/self_test.log || { echo "SELF-TEST FAIL: no failure for $name"; exit 1; }
done
echo "SELF-TEST PASS: every bad input was caught"
