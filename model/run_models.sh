#!/bin/sh
# Build and check the Murphi models of the lane's retry and write-ordering rules.
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-4}
limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run_models: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$out" || exit 1

status=0
for model in ${MODELS:-messages pipeline}; do
  log=$out/$model.log
  if ! rumur --threads "$threads" --output "$out/$model.c" "$here/$model.m"; then
    echo "run_models: $model: rumur failed" >&2
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread; then
    echo "run_models: $model: compile failed" >&2
    status=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$model" > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]*[0-9]+ states' "$log" | tail -n 1 | sed -e 's/^[[:space:]]*//' -e 's/ in [0-9]*s\.$//')

  # The verifier exits non-zero on an error or on a cover that was never hit.
  if [ "$code" -eq 124 ]; then
    echo "FAIL $model: did not finish in $limit s (log $log)"
    status=1
  elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "FAIL $model: exit $code, ${states:-no state count} (log $log)"
    grep -E 'Assertion failed|Invariant|liveness|deadlock|not hit|error' "$log" | head -n 5
    status=1
  else
    echo "PASS $model: $states, $seconds s"
  fi
done
exit $status
