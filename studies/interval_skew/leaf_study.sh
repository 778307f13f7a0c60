#!/bin/bash
# Leaf size and count for the interval ECO's new flip-flops.
# Runs the ECO's edit step and its first repair session (slow corner, func mode, estimated wires) with
# the new flip-flops split into leaves of at most LIMIT sinks, each a CELL, and prints the leaf figures.
# flow/eco_interval.tcl fixes the limit at 55; this study runs a copy with the limit taken from the
# environment. It reads the main build's release 1.1 block and patch netlist and writes under WORK.
# Usage: studies/interval_skew/leaf_study.sh WORK CELL LIMIT   (from the repository's root)
# A study: no make target runs it, and nothing depends on it.
set -euo pipefail
work=$1; cell=$2; limit=$3
build=$(pwd)/build
mkdir -p "$work"
sed 's/foreach group \[duc_groups \$flops 55\]/foreach group [duc_groups $flops $::env(DUC_STUDY_LEAF_LIMIT)]/' \
  flow/eco_interval.tcl > "$work/eco_interval_study.tcl"
grep -q DUC_STUDY_LEAF_LIMIT "$work/eco_interval_study.tcl" || { echo "leaf_study: the leaf limit line of flow/eco_interval.tcl was not found"; exit 1; }
orfs=(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$(pwd)/flow/config.mk" WORK_HOME="$work" NUM_CORES=2
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' FLOW_VARIANT=interval run
  RUN_SCRIPT="$work/eco_interval_study.tcl")
"${orfs[@]}" RUN_LOG_NAME_STEM=edit CORNERS=slow DUC_INTERVAL_STEP=edit \
  DUC_INTERVAL_ODB="$build/flow/results/asap7/danube_duc/eco/6_final.odb" \
  DUC_PATCH_NETLIST="$build/interval/patch/duc_interval_patch.v" \
  DUC_INTERVAL_LEAF_CELL="$cell" DUC_STUDY_LEAF_LIMIT="$limit" DUC_INTERVAL_OUTPUT="$work/edit.odb" > "$work/edit.out" 2>&1
"${orfs[@]}" RUN_LOG_NAME_STEM=repair_slow_func CORNERS=slow DUC_INTERVAL_STEP=repair DUC_INTERVAL_MODE=func \
  DUC_INTERVAL_SETUP_MARGIN=60 DUC_INTERVAL_HOLD_MARGIN=15 DUC_INTERVAL_SLEW_MARGIN=20 DUC_INTERVAL_CAP_MARGIN=20 \
  DUC_INTERVAL_HOLD_CELL=BUFx2_ASAP7_75t_R DUC_INTERVAL_SDC="$(pwd)/constraints/func.sdc" \
  DUC_INTERVAL_ODB="$work/edit.odb" DUC_INTERVAL_OUTPUT="$work/repair_slow_func.odb" > "$work/repair.out" 2>&1
grep -h "FLW-0965\|FLW-0968" "$work/edit.out" "$work/repair.out" | grep -i "leaf\|parent\|touched"
