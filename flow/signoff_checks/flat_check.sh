#!/usr/bin/env bash
# One flat sta check of dct_top over both modes and both corners
# Usage: flat_check.sh flat_timing|clock_insertion WORK_DIR TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF SLICE_VIEWS
set -euo pipefail

check=${1:-}
fail() {
  echo "${check:-flat_check}: FAIL $*" >&2
  exit 1
}

[[ "$check" =~ ^(flat_timing|clock_insertion)$ ]] || fail "unknown check '$check'"
[ $# -eq 7 ] || fail "expected 7 arguments, got $#"
work=$2
shift 2
for file in "${@:1:4}"; do
  [ -s "$file" ] || fail "missing input '$file'"
done
top_netlist=$(realpath "$1")
top_spef=$(realpath "$2")
slice_netlist=$(realpath "$3")
slice_spef=$(realpath "$4")
slice_views=$5
if [ $check = flat_timing ]; then
  for corner in slow fast; do
    [ -s "$slice_views/dct_slice_$corner.lib" ] || fail "missing slice view '$slice_views/dct_slice_$corner.lib'"
  done
  slice_views=$(realpath "$slice_views")
fi
command -v sta >/dev/null || fail "sta not found"
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$(cd "$(dirname "$0")" && pwd)
platform=${PLATFORM_DIR:-$root/build/platform/asap7}
jobs=${FLAT_JOBS:-2}
threads=${FLAT_THREADS:-2}
mkdir -p "$work"
work=$(realpath "$work")

# Liberty of each corner: both flavours of the flow's cell lists, and the SRAMs' only views
srams="$platform/lib/NLDM/fakeram7_256x32.lib $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib"
libraries() {
  local corner=$1 files
  files=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R}VT_${corner}_nldm_211120.lib.gz \
    "$platform"/lib/NLDM/asap7sc7p5t_INVBUF_{L,R}VT_${corner}_nldm_220122.lib.gz \
    "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{L,R}VT_${corner}_nldm_220123.lib 2>/dev/null | tr '\n' ' ') || true
  [ "$(echo $files | wc -w)" -eq 10 ] || fail "expected 10 $corner Liberty views under $platform/lib/NLDM"
  for sram in $srams; do
    [ -s "$sram" ] || fail "missing $sram"
  done
  echo "$files $srams"
}
slow=$(libraries SS)
fast=$(libraries FF)

# Top and slice parasitics joined at the slice pins, once for every session
command -v python3 >/dev/null || fail "python3 not found"
rm -rf "$work/stitch"
python3 "$here/spef_stitch.py" "$top_spef" "$slice_spef" "$slice_netlist" "$work/stitch" > "$work/stitch.log" 2>&1 \
  || { cat "$work/stitch.log" >&2; fail "SPEF stitch (see $work/stitch.log)"; }
cat "$work/stitch.log"

# One session for each mode and corner, a few at a time. A case may time other
# constraints (FLAT_SDC_DIR) in some sessions alone (FLAT_SESSIONS="shift slow").
sdc_dir=${FLAT_SDC_DIR:-$root/flow/dct_top}
sessions=()
for mode in func shift; do
  [ -s "$sdc_dir/$mode.sdc" ] || fail "missing $sdc_dir/$mode.sdc"
  for corner in slow fast; do
    sessions+=("$mode $corner")
  done
done
if [ -n "${FLAT_SESSIONS:-}" ]; then
  sessions=("$FLAT_SESSIONS")
fi
rm -f "$work/sessions.txt"
run_sta() {
  local step=$1 script=$2 log=$3 timer=()
  [ -x /usr/bin/time ] && timer=(/usr/bin/time -a -o "$work/sessions.txt" -f "$step:%e:%M")
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS="$libs" FLAT_TOP_NETLIST="$top_netlist" FLAT_TOP_SPEF="$top_spef" \
    ${timer[@]+"${timer[@]}"} timeout 1800 sta -no_init -no_splash -exit -threads "$threads" "$here/$script" > "$log" 2>&1
}
run_session() {
  local mode=$1 corner=$2 libs sdc="$sdc_dir/$1.sdc"
  local log="$work/${check}_${mode}_${corner}.log"
  [ "$corner" = slow ] && libs=$slow || libs=$fast

  # Port budgets resolved on the top alone. A second session on the resolved SDC must
  # give the same slack, overall and at the ports, before the flat session uses it.
  if [ $check = flat_timing ]; then
    local budgets="$work/budgets_${mode}_${corner}"
    sdc="$work/dct_top_${mode}_${corner}.sdc"
    rm -f "$sdc"
    FLAT_SLICE_VIEW="$slice_views/dct_slice_$corner.lib" FLAT_SDC="$sdc_dir/$mode.sdc" FLAT_RESOLVED_SDC="$sdc" \
      run_sta "$mode $corner budgets" top_budgets.tcl "$budgets.log" || true
    FLAT_SLICE_VIEW="$slice_views/dct_slice_$corner.lib" FLAT_SDC="$sdc" \
      run_sta "$mode $corner budgets check" top_budgets.tcl "${budgets}_resolved.log" || true
    local figures resolved
    figures=$(grep -E "^flat_budgets: $mode $corner (setup|hold) " "$budgets.log" || true)
    resolved=$(grep -E "^flat_budgets: $mode $corner (setup|hold) " "${budgets}_resolved.log" || true)
    grep -h "^flat_budgets: FAIL" "$budgets.log" "${budgets}_resolved.log" > "$log" || true
    if ! grep -q "^flat_budgets: $mode $corner done$" "$budgets.log" || [ ! -s "$sdc" ]; then
      echo "$check: FAIL $mode $corner port budgets not resolved (see $budgets.log)" >> "$log"
      return
    elif ! grep -q "^flat_budgets: $mode $corner done$" "${budgets}_resolved.log"; then
      echo "$check: FAIL $mode $corner resolved SDC not read back (see ${budgets}_resolved.log)" >> "$log"
      return
    elif [ "$(echo "$figures" | wc -l)" -ne 2 ] || [ "$figures" != "$resolved" ]; then
      echo "$check: FAIL $mode $corner resolved SDC times the top differently from $mode.sdc" >> "$log"
      diff <(echo "$figures") <(echo "$resolved") >> "$log" || true
      return
    fi
  fi

  FLAT_SDC="$sdc" FLAT_SLICE_NETLIST="$slice_netlist" FLAT_STITCH="$work/stitch/stitch.txt" \
    FLAT_REPORT="$work/${check}_${mode}_${corner}.rpt" \
    run_sta "$mode $corner flat" $check.tcl "$log" || true
}
running=0
for session in "${sessions[@]}"; do
  run_session $session &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait || true

# Verdict: every session must end with its own PASS or FAIL line
result=0
for session in "${sessions[@]}"; do
  set -- $session
  log="$work/${check}_$1_$2.log"
  name=$check
  [ $check = clock_insertion ] && name=clock_insertion_skew
  [ $check = flat_timing ] && grep -h "^flat_budgets: $1 $2 " "$work/budgets_$1_$2.log" | grep -v " done$" || true
  grep "^$name: " "$log" | grep -v "^$name: $1 $2, " || true
  if grep -q "^$name: $1 $2 PASS$" "$log"; then
    continue
  elif grep -q "^$name: $1 $2 FAIL$" "$log"; then
    result=1
  else
    grep -E "^(Error|$name: FAIL)" "$log" | head -5 >&2 || true
    echo "$name: FAIL $1 $2 did not finish (see $log)" >&2
    result=1
  fi
done

# Session times and memory
if [ -s "$work/sessions.txt" ]; then
  awk -F: -v name=$name '/:/ { printf "%s: session %s, %.1f min, %.1f GB\n", name, $1, $2 / 60, $3 / 1048576 }' "$work/sessions.txt"
fi
[ $result -eq 0 ] && echo "$name: PASS" || fail "see $work"
