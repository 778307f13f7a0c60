#!/bin/bash
# Setup of release 1.4's routed block at SS, before and after the worst paths' RVT cells move to LVT
# Runs studies/resets_setup/faster_flavour.tcl on a routed database (ODB) with its slow SPEF, in one
# session at the slow corner, and prints its lines. Writes under WORK. Fails if the session fails or
# prints no figure line. Hold is not timed here.
# Usage: studies/resets_setup/run_study.sh WORK ODB SPEF FLOOR_PS   (from the repository's root)
# A study: no make target runs it, and nothing depends on it.
set -euo pipefail
work=$1; odb=$2; spef=$3; floor=$4
mkdir -p "$work"
make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$(pwd)/flow/config.mk" WORK_HOME="$work" NUM_CORES=8 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' FLOW_VARIANT=resets_setup_study run \
  RUN_SCRIPT="$(pwd)/studies/resets_setup/faster_flavour.tcl" RUN_LOG_NAME_STEM=faster_flavour CORNERS=slow \
  DUC_FINAL_ODB="$odb" DUC_SPEF="$spef" DUC_FUNC_SDC="$(pwd)/constraints/func.sdc" DUC_STUDY_FLOOR="$floor" \
  > "$work/faster_flavour.out" 2>&1
grep -h '^STUDY' "$work/faster_flavour.out" || { echo "run_study: no figure line in $work/faster_flavour.out"; exit 1; }
test "$(grep -c '^STUDY' "$work/faster_flavour.out")" -eq 3 || { echo "run_study: a figure line is missing"; exit 1; }
