#!/bin/bash
# The metal compare and GDS XOR on small cases: the clean result passes, and each bad input stops it
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases
lef=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
passed=0
failed=0

expect() {
    local name=$1 outcome=$2 message=$3
    local output seen
    output=$(python3 flow/scripts/metal_compare.py $cases/metal_start.def $cases/metal_$name.def \
        $cases/metal_touched.txt "$lef" 2>&1)
    if [ $? -eq 0 ]; then seen=pass; else seen=stop; fi
    if [ "$seen" = "$outcome" ] && grep -q "$message" <<< "$output"; then
        echo "ok   $name: $seen"
        passed=$((passed + 1))
    else
        echo "MISS $name: $seen, expected $outcome with '$message'"
        echo "$output" | sed 's/^/     /'
        failed=$((failed + 1))
    fi
}

expect routed pass 'metal compare: PASS'
expect nudged stop 'untouched nets differ'
expect upper stop 'wiring on V5 or above changed'
expect moved stop 'components added, removed, moved or resized'
expect unparsed stop 'wiring word not read'

# GDS: a result that moves an M2 box passes, one that moves an M6 box stops
work=build/checks/metal
mkdir -p $work
python3 - $work <<'PYTHON'
import sys
import klayout.db as db

for name, m2_shift, m6_shift in (("start", 0, 0), ("m2_moved", 36, 0), ("m6_moved", 0, 36)):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("tansy_ecc")
    for layer, shift in ((20, m2_shift), (55, 0), (60, m6_shift)):
        top.shapes(layout.layer(layer, 0)).insert(db.Box(shift, 0, 400 + shift, 72))
    layout.write(f"{sys.argv[1]}/{name}.gds")
PYTHON
for pair in m2_moved:pass m6_moved:stop; do
    name=${pair%%:*}
    outcome=${pair#*:}
    if klayout -zz -rd start=$work/start.gds -rd result=$work/$name.gds -r tests/metal_xor.py > $work/$name.log 2>&1
    then seen=pass; else seen=stop; fi
    if [ "$seen" = "$outcome" ] && grep -q '^metal xor:' $work/$name.log; then
        echo "ok   xor $name: $seen"
        passed=$((passed + 1))
    else
        echo "MISS xor $name: $seen, expected $outcome"
        sed 's/^/     /' $work/$name.log
        failed=$((failed + 1))
    fi
done

echo "metal compare: $passed passed, $failed failed"
[ $failed -eq 0 ]
