#!/usr/bin/env bash
# Setup recovery stage, round by round

set -euo pipefail

: "${CHECK_RUN:?}" "${RECOVERY_RUN:?}" "${START_ODB:?}" "${WORK:?}" "${ROUNDS:?}" "${FINAL_DIR:?}"
MODES="func shift"
CORNERS_ALL="slow typical fast"
SPEF=$WORK/start.spef

# Run one session, of the floor check (check) or of flow/setup_recovery.tcl (recovery)
run() {
  local script=$1 stem=$2
  shift 2
  local command=$CHECK_RUN
  if [ "$script" = recovery ]; then
    command=$RECOVERY_RUN
  fi
  eval "$command" RUN_LOG_NAME_STEM="$stem" DUC_LEAKAGE_SPEF="$SPEF" DUC_RECOVERY_SPEF="$SPEF" '"$@"' \
    > "$WORK/$stem.out" 2>&1 || {
    echo "recovery stage: session $stem failed; the end of its log:"
    tail -n 20 "$WORK/$stem.out"
    return 1
  }
  { echo "== $stem"; grep -h "FLW-12[0-9][0-9]\|FLW-13[0-9][0-9]" "$WORK/$stem.out" | grep -v "FLW-1228" || true; } >> "$WORK/stage.log"
}

# Log a line of the stage
say() {
  echo "recovery stage: $*" | tee -a "$WORK/stage.log"
}

# Run one step in both modes at every corner, six sessions side by side
each_corner() {
  local script=$1 stem=$2
  shift 2
  local pids=() status=0
  for mode in $MODES; do
    for corner in $CORNERS_ALL; do
      run "$script" "${stem}_${mode}_${corner}" CORNERS="$corner" DUC_LEAKAGE_MODE="$mode" DUC_RECOVERY_MODE="$mode" \
        DUC_LEAKAGE_SDC="$PWD/constraints/$mode.sdc" DUC_RECOVERY_SDC="$PWD/constraints/$mode.sdc" "$@" &
      pids+=($!)
    done
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  return $status
}

# Read one value of a check
value() {
  local file=$1 key=$2 found
  found=$(awk -v key="$key" '$1 == key { print $2 }' "$file")
  if [ -z "$found" ]; then
    echo "recovery stage: no $key in $file" >&2
    return 1
  fi
  echo "$found"
}

# Read whether every check in a folder met the floor, or with hold_only whether all but setup met it
met() {
  local dir=$1 scope=${2:-all} file
  for mode in $MODES; do
    for corner in $CORNERS_ALL; do
      file=$dir/check_${mode}_${corner}.txt
      if [ "$scope" = all ]; then
        [ "$(value "$file" met)" = 1 ] || return 1
        continue
      fi
      awk -v hold="$(value "$file" hold)" -v floor="$(value "$file" hold_floor)" 'BEGIN { exit !(hold >= floor) }' || return 1
      for key in slew capacitance fanout endpoint_misses; do
        [ "$(value "$file" $key)" = 0 ] || return 1
      done
    done
  done
}

# Extract the routed block's wires and check the start
rm -rf "$WORK"
mkdir -p "$WORK/round_0"
: > "$WORK/stage.log"
run check 9_0_extract DUC_LEAKAGE_STEP=extract CORNERS=slow DUC_LEAKAGE_ODB="$START_ODB"
each_corner check 9_0_check DUC_LEAKAGE_STEP=check DUC_LEAKAGE_ODB="$START_ODB" DUC_LEAKAGE_DIR="$WORK/round_0"
met "$WORK/round_0" hold_only || { say "the routed block misses the hold or electrical floor"; exit 1; }

# Select, swap and check, round by round
# A round is kept only if hold and the electrical limits stay met and no endpoint gets worse than the
# floor allows. The stage ends once setup meets the floor too, or with the last round that was kept.
chosen=$START_ODB
chosen_dir=$WORK/round_0
for round in $(seq 1 "$ROUNDS"); do
  if met "$chosen_dir"; then
    break
  fi
  dir=$WORK/round_$round
  mkdir -p "$dir"
  run recovery "9_${round}_select" DUC_RECOVERY_STEP=select CORNERS=slow DUC_RECOVERY_SDC="$PWD/constraints/func.sdc" \
    DUC_RECOVERY_ODB="$chosen" DUC_RECOVERY_WORK="$dir"
  if [ "$(grep -vc '^#' "$dir/candidates.txt")" -eq 0 ]; then
    say "round $round found no candidate; the stage ends."
    break
  fi
  each_corner recovery "9_${round}_spare" DUC_RECOVERY_STEP=spare DUC_RECOVERY_ODB="$chosen" \
    DUC_RECOVERY_WORK="$dir" DUC_RECOVERY_START_DIR="$WORK/round_0"
  run recovery "9_${round}_swap" DUC_RECOVERY_STEP=swap CORNERS=slow DUC_RECOVERY_SDC="$PWD/constraints/func.sdc" \
    DUC_RECOVERY_ODB="$chosen" DUC_RECOVERY_WORK="$dir" DUC_RECOVERY_OUTPUT="$dir/swapped.odb"
  swapped=$(value "$dir/swapped.odb.swaps" swapped)
  if [ "$swapped" -eq 0 ]; then
    say "round $round swapped no cell; the stage ends."
    break
  fi
  each_corner check "9_${round}_check" DUC_LEAKAGE_STEP=check DUC_LEAKAGE_ODB="$dir/swapped.odb" DUC_LEAKAGE_DIR="$dir" \
    DUC_LEAKAGE_START_DIR="$WORK/round_0"
  if ! met "$dir" hold_only; then
    say "round $round misses the hold or electrical floor or worsens an endpoint; its swaps are dropped and the stage ends."
    break
  fi
  chosen=$dir/swapped.odb
  chosen_dir=$dir
done

# Write the final database and check it once more, failing on any miss
run recovery 9_9_final DUC_RECOVERY_STEP=final CORNERS=slow DUC_RECOVERY_ODB="$chosen" DUC_RECOVERY_WORK="$WORK"
mkdir -p "$WORK/final"
each_corner check 9_9_check DUC_LEAKAGE_STEP=check DUC_LEAKAGE_ODB="$FINAL_DIR/6_final.odb" DUC_LEAKAGE_DIR="$WORK/final" \
  DUC_LEAKAGE_START_DIR="$WORK/round_0" DUC_LEAKAGE_FINAL=1 || { say "the final database misses the floor"; exit 1; }
met "$WORK/final"
say "final database from $(basename "$(dirname "$chosen")"), floor met in both modes at every corner."
