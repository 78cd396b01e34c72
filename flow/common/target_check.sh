#!/usr/bin/env bash
# Usage: target_check.sh LEVEL RESULTS_DIR [PLACED_DATABASE]
# Without a placed database, the detailed placement is taken if it is newer
# than the global placement.
set -euo pipefail
level=${1:?level}
results=$(realpath -m "${2:?results directory}")
root=$(cd "$(dirname "$0")/../.." && pwd)
placed=${3:-}
if [ -z "$placed" ]; then
  placed=$results/3_3_place_gp.odb
  if [ -f "$results/3_place.odb" ] && [ ! "$results/3_place.odb" -ot "$placed" ]; then
    placed=$results/3_place.odb
  fi
fi
make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" run \
  DESIGN_CONFIG="$root/flow/$level/config.mk" \
  WORK_HOME="$root/build/$level" \
  NUM_CORES=8 \
  RUN_SCRIPT="$root/flow/common/target_check.tcl" \
  RUN_LOG_NAME_STEM=target_check \
  TARGET_FLOORPLAN_ODB="$results/2_floorplan.odb" \
  TARGET_PLACED_ODB="$(realpath -m "$placed")"
