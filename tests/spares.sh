#!/bin/bash
# Spare cell groups on a database: spares.sh [--self-test | DATABASE CHAIN_FILE [--taken]]
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/checks/spares
mkdir -p $build
run() {
    openroad -python -no_init -exit "$@" 2>&1 \
        | { grep -v -E '^(OpenROAD [0-9]|Features included|This program is|Components of|\[WARNING ORD-0039\]|swig/python)' || true; }
}

if [ "${1:-}" != "--self-test" ]; then
    run tests/spares.py "$@"
    exit
fi

# Bad inputs: the placed database with its groups damaged, and a chain file without one spare flop
run tests/cases/spares_damage.py build/flow/4_place.odb $build/damaged.odb
grep -v 'spare_050_flop' build/flow/reports/scan_chains.tsv > $build/chains_cut.tsv
run tests/spares.py $build/damaged.odb $build/chains_cut.tsv > $build/self_test.log || true
grep FAIL $build/self_test.log
for name in 'spare_groups .*incomplete: 040' 'spare_reach_um' 'spares_misplaced .*spare_044_inv_0' \
    'spare_inputs_untied .*spare_041_nand2_0/A' 'spares_without_dont_touch .*spare_042_buffer' \
    'spares_taken .*spare_043_and2' 'spare_flops_stray .*spare_050_flop'; do
    grep -q "^FAIL $name" $build/self_test.log || { echo "SELF-TEST FAIL: no failure for $name"; exit 1; }
done
echo "SELF-TEST PASS: every bad input was caught"
