#!/usr/bin/env bash
# Small layout picture of a database
# Usage: layout_picture.sh DATABASE PNG [WIDTH]
set -euo pipefail

fail() {
  echo "layout_picture: FAIL $*" >&2
  exit 1
}

database=${1:-}
picture=${2:-}
width=${3:-600}
[ -n "$database" ] && [ -s "$database" ] || fail "no database '$database'"
[ -n "$picture" ] || fail "no picture path given"
command -v openroad >/dev/null || fail "openroad not found"
mkdir -p "$(dirname "$picture")"
rm -f "$picture"

# The GUI renders without a display through Qt's offscreen platform. Supply
# nets are hidden, so that cells, SRAMs and signal wiring stay visible.
script=$(mktemp --suffix=.tcl)
trap 'rm -f "$script"' EXIT
cat > "$script" <<TCL
read_db {$database}
save_image -width $width -display_option {Nets/Power false} {$picture}
TCL
QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=${XDG_RUNTIME_DIR:-$(mktemp -d)} \
  openroad -exit -no_splash -threads 1 "$script" || fail "openroad stopped"
[ -s "$picture" ] || fail "no picture written"
echo "layout_picture: $picture from $database"
