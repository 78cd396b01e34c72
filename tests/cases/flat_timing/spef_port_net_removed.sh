#!/usr/bin/env bash
# Copy of a slice SPEF without the net of one port: spef_port_net_removed.sh SPEF PORT COPY
set -euo pipefail
awk -v port="$2" '
  $1 == "*D_NET" { net = $0 "\n"; held = 1; drop = 0; next }
  held && $1 == "*P" && $2 == port { drop = 1 }
  held {
    net = net $0 "\n"
    if ($1 == "*END") {
      if (drop) removed++
      else printf "%s", net
      held = 0
    }
    next
  }
  { print }
  END { if (removed != 1) { print "spef_port_net_removed: no net of port " port > "/dev/stderr"; exit 1 } }
' "$1" > "$3"
