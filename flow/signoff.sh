#!/usr/bin/env bash
# make signoff: the flow to GDS and the hand-off views, the sign-off command,
# then the project's own checks. Every step runs whatever the one before gave,
# so one run shows every miss, and the last line counts the steps.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/signoff-steps
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status

source flow/steps.bash

# flow, the post-route ECO stage on sign-off's extraction, and views
step flow make finish NUM_CORES="${NUM_CORES:-6}"
step extract make extract SIGNOFF_CORES="${SIGNOFF_CORES:-8}"
step eco make eco NUM_CORES="${NUM_CORES:-6}"
step views make views NUM_CORES="${NUM_CORES:-6}"

# sign-off command, both modes and every corner
step signoff-run make signoff-run SIGNOFF_CORES="${SIGNOFF_CORES:-8}"

# own checks
step check-cells-routed make check-cells-routed
step check-cells-fails make check-cells-fails
step check-sram-derate make check-sram-derate
step check-sram-derate-fails make check-sram-derate-fails
step scan-shift make scan-shift
step scan-shift-fails make scan-shift-fails
step reset-sim make reset-sim
step reset-sim-fails make reset-sim-fails
step clock-report make clock-report
step targets make targets
step targets-fails make targets-fails
step area-record make area-record

summary
