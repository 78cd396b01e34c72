#!/usr/bin/env bash
# Usage: place_check.sh LEVEL DATABASE [MAKE_VARIABLE=VALUE ...]
set -euo pipefail
level=${1:?level}
database=$(realpath -m "${2:?database}")
shift 2
root=$(cd "$(dirname "$0")/../.." && pwd)
if [ ! -f "$database" ]; then
  echo "place_check: no database $database" >&2
  exit 1
fi
make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" run \
  DESIGN_CONFIG="$root/flow/$level/config.mk" \
  WORK_HOME="$root/build/$level" \
  NUM_CORES=8 \
  RUN_SCRIPT="$root/flow/common/place_check.tcl" \
  RUN_LOG_NAME_STEM=3_3_place_check \
  PLACE_CHECK_ODB="$database" \
  "$@"
