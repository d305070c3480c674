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
step symbol-table python3 model/symbol_table.py --check-only
step function signoff run signoff/iti_canceller.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step reset-x make check-reset

# FLOW THROUGH PLACEMENT
step flow make place THREADS=8
step floorplan make check-floorplan
step floorplan-fault make check-floorplan-fault
step latency make check-latency
step early signoff run signoff/iti_canceller.toml -j 8 --early build/iti_canceller/place.odb --out build/signoff/ci_early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
