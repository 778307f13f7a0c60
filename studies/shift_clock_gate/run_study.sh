#!/bin/bash
# Registers that a clock reaches in shift mode, with the kit's clock gate view and with the mended one
# Runs studies/shift_clock_gate/unclocked.tcl at the fast and slow corners with each view on a routed
# database (ODB) and a folder of sign-off parasitics (PARASITICS, holding FF.spef and SS.spef), and
# prints its lines. Writes under WORK. Fails if a session fails or prints no figure line.
# Usage: studies/shift_clock_gate/run_study.sh WORK ODB PARASITICS   (from the repository's root)
# A study: no make target runs it, and nothing depends on it.
set -euo pipefail
work=$1; odb=$2; parasitics=$3
mkdir -p "$work"
orfs=(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$(pwd)/flow/config.mk" WORK_HOME="$work" NUM_CORES=2
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' FLOW_VARIANT=shift_study run
  RUN_SCRIPT="$(pwd)/studies/shift_clock_gate/unclocked.tcl")
for corner in fast slow; do
  spef=$parasitics/FF.spef
  [ "$corner" = slow ] && spef=$parasitics/SS.spef
  for view in kit mended; do
    "${orfs[@]}" RUN_LOG_NAME_STEM=${corner}_$view CORNERS=$corner DUC_STUDY_VIEW=$view DUC_STUDY_ODB="$odb" \
      DUC_STUDY_SPEF="$spef" DUC_STUDY_SDC="$(pwd)/constraints/shift.sdc" > "$work/${corner}_$view.out" 2>&1
    grep -h '^STUDY' "$work/${corner}_$view.out" || { echo "run_study: no figure line in $work/${corner}_$view.out"; exit 1; }
  done
done
