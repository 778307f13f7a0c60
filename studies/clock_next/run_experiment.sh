#!/bin/bash
# Clock-tree stage with and without the SRAM branch

set -euo pipefail
study=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$study/../.." && pwd)
work=${STUDY_WORK:?STUDY_WORK must name a scratch folder}
placed=${STUDY_PLACED:?STUDY_PLACED must name a folder with 3_place.odb and 3_place.sdc}
floorplan=${STUDY_FLOORPLAN:?STUDY_FLOORPLAN must name the floorplan folder of the same build}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
# The flow's own list, from flow/flow.mk
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

# Check out the repository and build the clock tree on four threads
build_tree() {
  local variant=$1 checkout=$2 build=$3
  echo "clock_next: $variant: checkout in $checkout"
  rm -rf "$checkout" "$build"
  git clone -q "$root" "$checkout"
  case $variant in
    control) ;;
    branch) git -C "$checkout" apply "$study/sram_branch.patch" ;;
    *) echo "clock_next: unknown variant $variant"; exit 1 ;;
  esac
  mkdir -p "$build/flow/results/asap7/danube_duc/base"
  cp -r "$floorplan" "$build/flow/floorplan"
  cp "$placed/3_place.odb" "$placed/3_place.sdc" "$build/flow/results/asap7/danube_duc/base/"
  echo "clock_next: $variant: clock-tree stage"
  "${orfs[@]}" do-cts > "$work/${variant}_cts.log" 2>&1
  grep -E 'FLW-093[3689]|FLW-0940|RSZ-0032' "$build/flow/logs/asap7/danube_duc/base/4_1_cts.log"
}

for variant in "$@"; do
  checkout=$work/$variant
  build=$work/build_$variant
  orfs=(make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$checkout/flow/config.mk"
    WORK_HOME="$build/flow" NUM_CORES=4 DONT_USE_CELLS="$dont_use")

  # Build the tree, unless STUDY_MEASURE_ONLY asks to measure one built before
  if [ -z "${STUDY_MEASURE_ONLY:-}" ]; then
    build_tree "$variant" "$checkout" "$build"
  fi

  # Measure the SRAM clocks at both corners with the stage's estimated wires
  for corner in fast slow; do
    echo "clock_next: $variant: SRAM clocks at the $corner corner"
    "${orfs[@]}" run RUN_SCRIPT="$study/sram_paths.tcl" RUN_LOG_NAME_STEM="sram_paths_$corner" CORNERS=$corner \
      DUC_STUDY_ODB="$build/flow/results/asap7/danube_duc/base/4_cts.odb" \
      DUC_REPORT="$work/sram_paths_${variant}_$corner.txt" > "$work/${variant}_sram_paths_$corner.log" 2>&1
    grep -E 'FLW-109[07]' "$work/${variant}_sram_paths_$corner.log"
  done
done
echo "clock_next: done"
