#!/bin/bash
# SRAM clock study on a routed database

set -euo pipefail
study=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$study/../.." && pwd)
work=${STUDY_WORK:?STUDY_WORK must name a scratch folder}
odb=${STUDY_ODB:?STUDY_ODB must name the routed database}
spef=${STUDY_SPEF:?STUDY_SPEF must name the extracted SPEF, with CORNER where the corner goes}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"

# Run one study script in a session of its own
session() {
  local script=$1 stem=$2 corner=$3
  shift 3
  echo "clock_next: $stem"
  make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work/flow" \
    NUM_CORES=4 FLOW_VARIANT=study run RUN_SCRIPT="$study/$script" RUN_LOG_NAME_STEM="$stem" CORNERS=$corner \
    DUC_STUDY_ODB="$odb" "$@" > "$work/$stem.log" 2>&1
  grep -E 'FLW-10(8[2-9]|9[07])' "$work/$stem.log" | grep -v FLW-1083 || true
}

for corner in fast slow; do
  corner_spef=${spef//CORNER/$corner}

  # Measure the release layout
  session sram_paths.tcl sram_paths_$corner $corner DUC_STUDY_SPEF="$corner_spef" \
    DUC_REPORT="$work/sram_paths_$corner.txt"

  # Move every SRAM clock earlier by the same amount
  session sram_shift.tcl sram_sweep_$corner $corner DUC_STUDY_SPEF="$corner_spef" \
    DUC_REPORT="$work/sram_sweep_$corner.txt" DUC_SHIFT_SWEEP="0 10 20 30 40"

  # Change the hookup in scratch copies, with estimated wires
  for choice in position parent both size grandparent branch; do
    session sram_rehook.tcl rehook_${choice}_$corner $corner DUC_REHOOK=$choice DUC_DRIVER_CELL=BUFx12_ASAP7_75t_L \
      DUC_REPORT="$work/rehook_${choice}_$corner.txt" DUC_SHIFT_OUT="$work/shift_${choice}_$corner.txt"
  done

  # Carry the estimated shifts over to the extracted timing
  for choice in branch grandparent; do
    session sram_shift.tcl shifted_${choice}_$corner $corner DUC_STUDY_SPEF="$corner_spef" \
      DUC_REPORT="$work/shifted_${choice}_$corner.txt" DUC_SHIFT_FILE="$work/shift_${choice}_$corner.txt" DUC_SHIFT_SWEEP=""
  done
done
echo "clock_next: done"
