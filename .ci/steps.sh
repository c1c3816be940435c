#!/usr/bin/env bash
# CI steps: the function checks and the flow through placement run side by
# side, each step logged under build/ci, and the last line counts the steps.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "pass" > "$LOGS/$name.status"
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    echo "fail" > "$LOGS/$name.status"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

function_checks() {
  step model-test make model-test
  step function make function SIGNOFF_CORES=6
}

flow_checks() {
  step synth make synth NUM_CORES=6
  step floorplan make floorplan NUM_CORES=6
  step place make place NUM_CORES=6
  step check-cells make check-cells
  step early make early SIGNOFF_CORES=4
  step check-floorplan make check-floorplan
  step check-floorplan-fails make check-floorplan-fails
  step check-cells-fails make check-cells-fails
}

function_checks &
flow_checks &
wait

passed=$(grep -l pass "$LOGS"/*.status 2>/dev/null | wc -l)
failed=$(grep -l fail "$LOGS"/*.status 2>/dev/null | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
