#!/usr/bin/env bash
# Flow synthesis of one level run twice, which must give byte-identical netlists
# Usage: synth_repeat.sh run WORK_DIR ORFS_MAKE_COMMAND...
#        synth_repeat.sh compare NETLIST NETLIST
set -euo pipefail

fail() {
  echo "synth_repeat: FAIL $*" >&2
  exit 1
}

# Leaf cells by type, from the instance lines of a Yosys netlist. Instances of
# the netlist's own modules are left out, since each of them is placed once.
cell_counts() {
  awk '
    /^module / { module[$2] = 1 }
    /^  [^ ]+ .*\($/ { count[$1]++ }
    END { for (type in count) if (!(type in module)) print type, count[type] }
  ' "$1" | sort
}

compare() {
  local first=$1 second=$2 netlist cells
  for netlist in "$first" "$second"; do
    [ -s "$netlist" ] || fail "missing netlist '$netlist'"
    grep -q '^endmodule' "$netlist" || fail "no module ends in '$netlist'"
  done
  cells=$(cell_counts "$first" | awk '{ total += $2 } END { print total + 0 }')
  [ "$cells" -gt 0 ] || fail "no cell instances in '$first'"

  if cmp -s "$first" "$second"; then
    echo "synth_repeat: PASS $cells cells, netlists identical (sha1 $(sha1sum < "$first" | cut -c1-16))"
    return 0
  fi

  # Where the netlists part, and the cell types that they count differently
  echo "synth_repeat: $(cmp "$first" "$second" 2>&1 | head -1)"
  join -a 1 -a 2 -e 0 -o 0,1.2,2.2 <(cell_counts "$first") <(cell_counts "$second") |
    awk '
      { first += $2; second += $3 }
      $2 != $3 && ++types <= 20 { printf "synth_repeat: %s %d against %d\n", $1, $2, $3 }
      END {
        if (types > 20) printf "synth_repeat: %d more cell types differ\n", types - 20
        printf "synth_repeat: %d cells against %d\n", first, second
      }'
  fail "netlists differ: '$first' and '$second'"
}

case ${1:-} in
  compare)
    [ $# -eq 3 ] || fail "compare needs two netlists"
    compare "$2" "$3"
    exit 0
    ;;
  run)
    [ $# -ge 3 ] || fail "run needs a work folder and the ORFS make command"
    ;;
  *)
    fail "unknown step '${1:-}'"
    ;;
esac

work=$2
shift 2
for tool in yosys openroad "$1"; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# Both runs side by side, each in its own work area
SECONDS=0
pids=()
for run in 1 2; do
  timeout 3600 "$@" WORK_HOME="$work/run$run" synth > "$work/run$run.log" 2>&1 &
  pids+=($!)
done
result=0
for run in 1 2; do
  status=0
  wait "${pids[$((run - 1))]}" || status=$?
  if [ $status -ne 0 ]; then
    tail -5 "$work/run$run.log" >&2
    echo "synth_repeat: run $run stopped with status $status (see $work/run$run.log)" >&2
    result=1
  fi
done
[ $result -eq 0 ] || fail "synthesis did not finish"
echo "synth_repeat: two syntheses in $SECONDS s"

netlists=()
for run in 1 2; do
  found=$(find "$work/run$run/results" -name 1_2_yosys.v)
  [ "$(echo "$found" | grep -c .)" -eq 1 ] || fail "expected one 1_2_yosys.v under $work/run$run/results"
  netlists+=("$found")
done
compare "${netlists[@]}"
