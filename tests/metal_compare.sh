#!/bin/bash
# The metal compare on small DEFs: the clean result passes, and each bad input stops it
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

echo "metal compare: $passed passed, $failed failed"
[ $failed -eq 0 ]
