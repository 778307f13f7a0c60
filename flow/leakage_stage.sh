#!/usr/bin/env bash
# Threshold-voltage swap stage, round by round

set -euo pipefail

: "${LEAKAGE_RUN:?}" "${START_ODB:?}" "${WORK:?}" "${ROUNDS:?}" "${FINAL_DIR:?}"
MODES="func shift"
CORNERS_ALL="slow typical fast"

# Run one session of flow/leakage_swap.tcl
run() {
  local stem=$1
  shift
  eval "$LEAKAGE_RUN" RUN_LOG_NAME_STEM="$stem" DUC_LEAKAGE_SPEF="$WORK/start.spef" '"$@"' > "$WORK/$stem.out" 2>&1 || {
    echo "leakage stage: session $stem failed; the end of its log:"
    tail -n 20 "$WORK/$stem.out"
    return 1
  }
  { echo "== $stem"; grep -h "FLW-12[0-9][0-9]" "$WORK/$stem.out" | grep -v "FLW-1228" || true; } >> "$WORK/stage.log"
}

# Log a line of the stage
say() {
  echo "leakage stage: $*" | tee -a "$WORK/stage.log"
}

# Check a database in both modes at every corner, six sessions side by side
checks() {
  local stem=$1 odb=$2 dir=$3
  shift 3
  local pids=() status=0
  mkdir -p "$dir"
  for mode in $MODES; do
    for corner in $CORNERS_ALL; do
      run "${stem}_${mode}_${corner}" DUC_LEAKAGE_STEP=check CORNERS="$corner" DUC_LEAKAGE_MODE="$mode" \
        DUC_LEAKAGE_SDC="$PWD/constraints/$mode.sdc" DUC_LEAKAGE_ODB="$odb" DUC_LEAKAGE_DIR="$dir" "$@" &
      pids+=($!)
    done
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  return $status
}

# Read whether every check in a folder met the floor
met() {
  local dir=$1
  for mode in $MODES; do
    for corner in $CORNERS_ALL; do
      grep -qx "met 1" "$dir/check_${mode}_${corner}.txt" || return 1
    done
  done
}

# Extract the wires and check the start
rm -rf "$WORK"
mkdir -p "$WORK/round_0"
: > "$WORK/stage.log"
run 8_0_extract DUC_LEAKAGE_STEP=extract CORNERS=slow DUC_LEAKAGE_ODB="$START_ODB"
checks 8_0_check "$START_ODB" "$WORK/round_0"
met "$WORK/round_0" || { say "the start block misses the floor"; exit 1; }

# Swap and check, round by round
# A round whose checks miss the floor is dropped, and the stage ends with the last database that met it.
chosen=$START_ODB
chosen_dir=$WORK/round_0
for round in $(seq 1 "$ROUNDS"); do
  dir=$WORK/round_$round
  mkdir -p "$dir"
  run "8_${round}_swap" DUC_LEAKAGE_STEP=swap CORNERS=slow DUC_LEAKAGE_MODE=func \
    DUC_LEAKAGE_SDC="$PWD/constraints/func.sdc" DUC_LEAKAGE_ODB="$chosen" DUC_LEAKAGE_CHECKS="$chosen_dir" \
    DUC_LEAKAGE_ROUND="$round" DUC_LEAKAGE_OUTPUT="$dir/swapped.odb"
  swapped=$(awk '$1 == "swapped" { print $2 }' "$dir/swapped.odb.swaps")
  if [ -z "$swapped" ]; then
    say "round $round wrote no count of swaps"
    exit 1
  fi
  if [ "$swapped" -eq 0 ]; then
    say "round $round swapped no cell; the stage ends."
    break
  fi
  checks "8_${round}_check" "$dir/swapped.odb" "$dir" DUC_LEAKAGE_START_DIR="$WORK/round_0"
  if ! met "$dir"; then
    say "round $round misses the floor; its swaps are dropped and the stage ends."
    break
  fi
  chosen=$dir/swapped.odb
  chosen_dir=$dir
done

# Write the final database and check it once more, failing on any miss
run 8_9_final DUC_LEAKAGE_STEP=final CORNERS=slow DUC_LEAKAGE_ODB="$chosen" DUC_LEAKAGE_START_ODB="$START_ODB"
checks 8_9_check "$FINAL_DIR/6_final.odb" "$WORK/final" DUC_LEAKAGE_START_DIR="$WORK/round_0" DUC_LEAKAGE_FINAL=1
met "$WORK/final"
say "final database from $(basename "$(dirname "$chosen")"), floor met in both modes at every corner."
