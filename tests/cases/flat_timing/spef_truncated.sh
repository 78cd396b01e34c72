#!/usr/bin/env bash
# Copy of a SPEF file cut off halfway: spef_truncated.sh SPEF COPY
set -euo pipefail
lines=$(wc -l < "$1")
head -n $((lines / 2)) "$1" > "$2"
