#!/usr/bin/env bash
# Code that only checks must not change the hardware.
# Usage: check_free_netlist.sh RTL_DIR WORK_DIR
#
# Simulation checks in the RTL stand between the lines '// simulation check: begin' and
# '// simulation check: end'. Every unit that has such a region is synthesized twice, as the
# flow's front end reads it (read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs
# --ignore-assertions --no-implicit-memories) and then Yosys' synth: once from its file as
# it stands, and once from the file with its regions deleted. The two netlists must be the
# same. An assertion, a system task, an initial block or a declaration with an initial
# value outside a region fails too, so that no check escapes the comparison.
set -euo pipefail

fail() {
  echo "check_free_netlist: FAIL $*" >&2
  exit 1
}

rtl=${1:-}
work=${2:-}
[ -n "$rtl" ] && [ -d "$rtl/top" ] && [ -d "$rtl/common" ] || fail "no RTL folders under '$rtl'"
[ -n "$work" ] || fail "no work directory given"
command -v yosys >/dev/null || fail "yosys not found"
rtl=$(realpath "$rtl")
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work"/units
mkdir -p "$work"/units

begin_mark='^[[:space:]]*// simulation check: begin[[:space:]]*$'
end_mark='^[[:space:]]*// simulation check: end[[:space:]]*$'
files=$(ls "$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv 2>/dev/null) || fail "RTL folders incomplete under $rtl"
macros=$(ls "$rtl"/macros/*.sv 2>/dev/null | tr "\n" " ") || fail "no SRAM models under $rtl/macros"

# Regions, and check code outside them
units=()
for file in $files; do
  # Text outside the regions, with each line's number; unbalanced markers fail
  outside=$(awk -v b="$begin_mark" -v e="$end_mark" -v f="$file" '
    $0 ~ b { if (inside) { print "NESTED " NR; exit } inside = 1; regions++; next }
    $0 ~ e { if (!inside) { print "UNOPENED " NR; exit } inside = 0; next }
    !inside { sub(/\/\/.*/, ""); gsub(/\$(clog2|bits|signed|unsigned|countones|onehot0|onehot|high|low|left|right|size)[[:space:]]*\(/, "("); print NR ": " $0 }
    END { if (inside) print "UNCLOSED"; print "REGIONS " regions + 0 }' "$file")
  case "$outside" in
    *NESTED*|*UNOPENED*|*UNCLOSED*) fail "$file: unbalanced simulation check markers ($(echo "$outside" | grep -E 'NESTED|UNOPENED|UNCLOSED'))" ;;
  esac
  stray=$(echo "$outside" | grep -v '^REGIONS' | grep -E '(^|[^[:alnum:]_])(assert|assume|cover)[[:space:]]*(property)?[[:space:]]*\(|\$[a-z_]+|(^|[^[:alnum:]_])initial([^[:alnum:]_]|$)|^[0-9]+: [[:space:]]*(logic|bit|reg|int|integer)[^;=]*[]_[:alnum:]][[:space:]]*=[^=]' \
    || true)
  [ -z "$stray" ] || fail "$file: check code outside a simulation check region: $(echo "$stray" | head -3 | tr '\n' ' ')"
  regions=$(echo "$outside" | sed -n 's/^REGIONS //p')
  if [ "$regions" -gt 0 ]; then
    units+=("$file")
  fi
done
[ ${#units[@]} -gt 0 ] || fail "no unit has a simulation check region"

# Each unit as it stands and without its regions, beside the other files as they stand
for file in "${units[@]}"; do
  unit=$(basename "$file" .sv)
  grep -q "^module $unit" "$file" || fail "$file does not hold module $unit"
  dir="$work/units/$unit"
  mkdir -p "$dir"
  awk -v b="$begin_mark" -v e="$end_mark" '
    $0 ~ b { inside = 1; next } $0 ~ e { inside = 0; next } !inside { print }' "$file" > "$dir/$unit.sv"
  cmp -s "$file" "$dir/$unit.sv" && fail "$unit: deleting its regions changed nothing"
  others=$(echo "$files" | grep -v -x -F "$file" | tr '\n' ' ')
  blackboxes=$(for macro in $macros; do echo -n "--blackboxed-module $(basename "$macro" .sv) "; done)
  for variant in with without; do
    source=$file
    [ $variant = without ] && source="$dir/$unit.sv"
    timeout 1200 yosys -q -l "$dir/$variant.log" -p "read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs \
      --ignore-assertions --no-implicit-memories $blackboxes $macros $others $source --top $unit; \
      synth -top $unit; tee -o $dir/$variant.stat stat; write_verilog -noattr $dir/$variant.v" > /dev/null 2>&1 \
      || fail "$unit: yosys stopped on the unit $variant its checks (see $dir/$variant.log)"
    [ -s "$dir/$variant.v" ] || fail "$unit: no netlist $variant its checks"
  done
  count='$0 == "=== " u " ===" { inside = 1; next } /^=== / { inside = 0 } inside && $2 == "cells" && n == "" { n = $1 } END { print n }'
  cells_with=$(awk -v u="$unit" "$count" "$dir/with.stat")
  cells_without=$(awk -v u="$unit" "$count" "$dir/without.stat")
  [ -n "$cells_with" ] && [ -n "$cells_without" ] || fail "$unit: no cell count in yosys' statistics"
  if cmp -s "$dir/with.v" "$dir/without.v"; then
    echo "check_free_netlist: $unit: the same netlist with and without its checks ($cells_with cells)"
  else
    fail "$unit: the netlist with its checks differs from the one without them ($cells_with cells against $cells_without, diff $dir/with.v $dir/without.v)"
  fi
done
echo "check_free_netlist: PASS (${#units[@]} units)"
