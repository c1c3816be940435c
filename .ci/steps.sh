#!/usr/bin/env bash
# CI steps: the function checks and the flow through placement run side by
# side, each step logged under build/ci, and the last line counts the steps.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status

source flow/steps.bash

function_checks() {
  step model-test make model-test
  step function make function SIGNOFF_CORES=6
  step reset-sim-rtl make reset-sim-rtl
  step counter-test make counter-test
  step counter-test-fails make counter-test-fails
  step check-sram-derate make check-sram-derate
  step check-sram-derate-fails make check-sram-derate-fails
  step link-reset-test make link-reset-test
  step link-reset-test-fails make link-reset-test-fails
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

summary
