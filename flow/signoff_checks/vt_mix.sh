#!/usr/bin/env bash
# Vt mix report of a database, through the flow's vt_mix.tcl
# Usage: vt_mix.sh DATABASE REPORT
set -euo pipefail

fail() {
  echo "vt_mix: FAIL $*" >&2
  exit 1
}

database=${1:-}
report=${2:-}
[ -n "$database" ] && [ -s "$database" ] || fail "no database '$database'"
[ -n "$report" ] || fail "no report path given"
command -v openroad >/dev/null || fail "openroad not found"
root=$(cd "$(dirname "$0")/../.." && pwd)
[ -f "$root/flow/common/vt_mix.tcl" ] || fail "flow/common/vt_mix.tcl missing"
mkdir -p "$(dirname "$report")"

# vt_mix.tcl fails on any SLVT instance; its PASS line must be there as well
VT_MIX_ODB=$database openroad -exit -no_splash -threads 1 "$root/flow/common/vt_mix.tcl" > "$report" 2>&1 \
  || { cat "$report"; fail "vt_mix.tcl failed on $database"; }
grep -E '^(flavour|RVT|LVT|SLVT|other) ' "$report"
grep -q '^vt_mix: PASS' "$report" || fail "no PASS line in $report"
echo "vt_mix: PASS $database"
