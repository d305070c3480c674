#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "-- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# FUNCTION
# The function checks run beside synthesis, which uses one core, and their result is collected after the
# flow, so that CI takes the flow's time rather than the sum of both
step symbol-table python3 model/symbol_table.py --check-only
mkdir -p build
signoff run signoff/iti_canceller.toml -j 8 --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_function > build/ci_function.log 2>&1 &
function_job=$!
function_start=$SECONDS
step reset-x make check-reset

# FLOW THROUGH PLACEMENT
step flow make place THREADS=8
step floorplan make check-floorplan
step floorplan-fault make check-floorplan-fault
step read-path make check-read-path
step read-path-fault make check-read-path-fault
step latency make check-latency
step early signoff run signoff/iti_canceller.toml -j 8 --early build/iti_canceller/place.odb --out build/signoff/ci_early

echo "== function: signoff run --only lock,design,bench,coverage,mutants (beside the flow)"
cat build/ci_function.log
if wait $function_job; then
  passed=$((passed + 1))
  echo "-- function: pass ($((SECONDS - function_start)) s from its start)"
else
  failed=$((failed + 1))
  echo "-- function: FAIL ($((SECONDS - function_start)) s from its start)"
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
