#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL"
  fi
  tail -n 25 "build/ci/$name.log"
}

# CONFIGURATIONS
step configs signoff validate signoff/prinia_tdc.toml

# FUNCTION
step model python3 model/prinia_model.py --self-test
step signoff_function signoff run signoff/prinia_tdc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step fifo_latency make fifo-latency-sim
step half_wrap_fails make half-wrap-sim-fails
step bist_drops make bist-drops-sim
step bist_drops_fails make bist-drops-sim-fails
step timing_model_check_fails make check-lib-fails
step pin_benches make -j4 pin-benches
step pin_benches_fail make -j4 pin-benches-fail

# FLOW THROUGH GLOBAL PLACEMENT
step flow make ci-flow NUM_CORES=8
step signoff_early signoff run signoff/prinia_tdc.toml --early build/flow/3_3_scan.odb --out build/signoff/ci_early
step floorplan_check_fails make check-floorplan-fails CHECK_DB=build/flow/3_3_scan.odb

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
