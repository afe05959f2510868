#!/bin/bash
# Scan shift simulation of the stitched netlist in Icarus: scan_shift.sh [--self-test] [NETLIST [CHAIN_FILE]]
set -euo pipefail
cd "$(dirname "$0")/.."

self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
netlist=${1:-build/flow/6_final.v}
chain_file=${2:-$(dirname $netlist)/reports/scan_chains.tsv}
build=build/checks/scan_shift
mkdir -p $build

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
[ -f $netlist ] || fail "no netlist $netlist"
[ -f $chain_file ] || fail "no chain file $chain_file"

# Chain lengths
# The chain file has a header and one row a cell from scan_in to scan_out: chain, position, kind (flop or
# lockup), clock, inverted, instance.
header=$'chain\tposition\tkind\tclock\tinverted\tinstance'
[ "$(head -1 $chain_file)" = "$header" ] || fail "$chain_file does not start with the chain file header"
declare -a expected
while read -r line; do
    [[ $line =~ ^([0-7])$'\t'[0-9]+$'\t'(flop|lockup)$'\t'[a-z_]+$'\t'[01]$'\t'[^[:space:]]+$ ]] \
        || fail "unparsed line in $chain_file: $line"
    if [ ${BASH_REMATCH[2]} = flop ]; then
        expected[${BASH_REMATCH[1]}]=$(( ${expected[${BASH_REMATCH[1]}]:-0} + 1 ))
    fi
done < <(tail -n +2 $chain_file)
[ ${#expected[@]} -eq 8 ] || fail "$chain_file lists ${#expected[@]} chains, not 8"
longest=$(printf '%s\n' "${expected[@]}" | sort -n | tail -1)

# Cell models
# The platform ships RVT models only, so the LVT and SLVT ones are renamed copies. Sequential outputs get
# 10 ps of delay because the clock tree is zero-delay, so a flop behind more buffers would otherwise take
# its neighbour's new value in the same step.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
for vt in R L SL; do
    for file in $cells/asap7sc7p5t_*_RVT_*.v $cells/empty.v; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $file
    done
done | sed -E 's/^(\s*)buf \((QN?), /\1buf #0.01 (\2, /' > $build/cells.v
grep -q 'buf #0.01 (QN' $build/cells.v || fail "no flop output found in $cells"
sed '/^ *specify/,/^ *endspecify/d' $FLOW_HOME/platforms/asap7/verilog/fakeram7_256x34.v > $build/fakeram7_256x34.v

# Bad input: the first scan input that comes from a flop is tied low, which cuts one chain.
if [ $self_test = 1 ]; then
    sed "0,/\.SI([^s1]/s/\.SI([^)]*)/.SI(1'b0)/" $netlist > $build/cut_chain.v
    cmp -s $netlist $build/cut_chain.v && fail "no chain link found to cut"
    netlist=$build/cut_chain.v
fi

start=$(date +%s)
iverilog -s scan_shift_tb -o $build/scan_shift.vvp tests/scan_shift_tb.v $netlist $build/cells.v \
    models/fakeregfile_128x64.v $build/fakeram7_256x34.v 2> $build/compile.log \
    || { grep -v 'Timing checks' $build/compile.log | head -20; fail "compile"; }
vvp -n $build/scan_shift.vvp +cycles=$((longest + 100)) > $build/scan_shift.log
echo "simulated in $(( $(date +%s) - start )) s"

# Observed against listed lengths
failed=0
for chain in 0 1 2 3 4 5 6 7; do
    line=$(grep "^chain $chain " $build/scan_shift.log || true)
    echo "$line, listed ${expected[$chain]}"
    [[ $line = "chain $chain length ${expected[$chain]} inverted $(( ${expected[$chain]} % 2 ))" ]] || failed=1
done

if [ $self_test = 1 ]; then
    [ $failed = 1 ] || { echo "SELF-TEST FAIL: the cut chain went unnoticed"; exit 1; }
    echo "SELF-TEST PASS: the cut chain was caught"
else
    [ $failed = 0 ] || fail "see $build/scan_shift.log"
    echo "SCAN SHIFT PASS"
fi
