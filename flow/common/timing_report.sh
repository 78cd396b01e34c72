#!/usr/bin/env bash
# Usage: timing_report.sh LEVEL DATABASE REPORT
set -euo pipefail
level=${1:?level}
database=$(realpath -m "${2:?database}")
report=$(realpath -m "${3:?report}")
root=$(cd "$(dirname "$0")/../.." && pwd)
make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" run \
  DESIGN_CONFIG="$root/flow/$level/config.mk" \
  WORK_HOME="$root/build/$level" \
  NUM_CORES=8 \
  RUN_SCRIPT="$root/flow/common/timing_report.tcl" \
  RUN_LOG_NAME_STEM=timing_report \
  TIMING_ODB="$database" \
  TIMING_REPORT="$report"
