#!/usr/bin/env bash
# Usage: vt_mix.sh DATABASE
set -euo pipefail
VT_MIX_ODB=${1:?database} exec "${OPENROAD_EXE:-openroad}" -exit -no_splash "$(dirname "$0")/vt_mix.tcl"
