#!/usr/bin/env bash
# Runs the landing checks in order and prints one closing line of counts.
set -uo pipefail

passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== step $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== step $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "=== step $name FAILED in $((SECONDS - started)) s"
  fi
}

JOBS=${JOBS:-8}
LANE_CHECKS=${LANE_CHECKS:-lock,design,bench,coverage,mutants}
TOP_CHECKS=${TOP_CHECKS:-lock,design,bench,coverage,mutants}

# MODEL
step model python3 model/selftest.py
step cases-current make cases
step xcheck make xcheck
step well-taps-self-test python3 scripts/well_taps.py --self-test

# FUNCTION
step lane-function signoff run signoff/willow_lane.toml --only "$LANE_CHECKS" -j "$JOBS" --out build/ci/lane-function
step top-function signoff run signoff/willow_top.toml --only "$TOP_CHECKS" -j "$JOBS" --out build/ci/top-function
step top-internal python3 tb/internal/run.py -j "$JOBS" --out build/ci/top-internal
step bist-handshake yosys -q -s tb/formal/bist_handshake.ys

# LANE FLOW THROUGH PLACEMENT
step lane-place make lane-place
step lane-check make lane-check
step lane-early make lane-early

# TOP CONSTRAINTS ON THE SYNTHESIZED NETLIST
step top-synth make top-synth
step top-early make top-early
step port-timing make port-timing

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
