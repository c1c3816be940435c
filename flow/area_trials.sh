#!/usr/bin/env bash
# Trial synthesis for the area record: restricted list against the full library, by unit and by FFE_TAPS
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK:-$repo/build/synth/trials}
jobs=${JOBS:-3}
mkdir -p "$work"

# name, then make settings
trials=(
  "list_t12 FFE_TAPS=12"
  "list_t16 FFE_TAPS=16"
  "list_t20 FFE_TAPS=20"
  "list_noabc_t12 FFE_TAPS=12 SYNTH_ARGS=-noabc"
  "full_t12 FFE_TAPS=12 CELL_LIST=full"
  "list_units_t12 FFE_TAPS=12 SYNTH_SCRIPT=$repo/flow/synth_units.tcl"
  "full_units_t12 FFE_TAPS=12 CELL_LIST=full SYNTH_SCRIPT=$repo/flow/synth_units.tcl"
)

run_trial() {
  local name=$1
  shift
  make -C "$FLOW_HOME" DESIGN_CONFIG="$repo/flow/config.mk" WORK_HOME="$work" \
    FLOW_VARIANT="$name" NUM_CORES=4 "$@" "$work/results/sky130hd/bluetail_eq/$name/1_2_yosys.v" \
    > "$work/$name.log" 2>&1 \
    || { echo "trial $name failed, see $work/$name.log"; return 1; }
}

pids=()
for trial in "${trials[@]}"; do
  run_trial $trial &
  pids+=($!)
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 5
  done
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
[ $status -eq 0 ] || exit 1

# Cells and area by unit, with the typical Liberty's areas
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
macros="$work/sram_views/*.lib"
for trial in "${trials[@]}"; do
  name=${trial%% *}
  netlist=$work/results/sky130hd/bluetail_eq/$name/1_2_yosys.v
  echo "== $name ($trial)"
  python3 "$repo/flow/area_report.py" "$netlist" --liberty "$liberty" --macros "$macros"
  case $name in
    list*) python3 "$repo/flow/check_cell_list.py" --allowed "$repo/build/cell_list/allowed.txt" "$netlist" \
             || status=1 ;;
  esac
done > "$work/area_trials.txt"
cat "$work/area_trials.txt"
exit $status
