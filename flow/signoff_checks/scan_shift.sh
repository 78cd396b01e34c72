#!/usr/bin/env bash
# Scan shift simulation of a dct_slice netlist, or of a dct_top netlist with its slices, through every chain
# Usage: scan_shift.sh NETLIST CHAIN_REPORT WORK_DIR [SLICE_NETLIST SLICE_CHAIN_REPORT]
set -euo pipefail

fail() {
  echo "scan_shift: FAIL $*" >&2
  exit 1
}

netlist=${1:-}
chain_report=${2:-}
work=${3:-}
slice_netlist=${4:-}
slice_chain_report=${5:-}
[ $# -eq 3 ] || [ $# -eq 5 ] || fail "expected 3 arguments for a slice or 5 for the top, got $#"
[ -n "$netlist" ] && [ -s "$netlist" ] || fail "no netlist '$netlist'"
[ -n "$chain_report" ] && [ -s "$chain_report" ] || fail "no chain report '$chain_report'"
[ -n "$work" ] || fail "no work directory given"
command -v yosys >/dev/null || fail "yosys not found"
command -v verilator >/dev/null || fail "verilator not found"

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$(cd "$(dirname "$0")" && pwd)
platform=${PLATFORM_DIR:-$root/build/platform/asap7}
netlist=$(realpath "$netlist")
mkdir -p "$work"
work=$(realpath "$work")

# Chain lengths of a slice from its stitch report, which must name exactly four chains
slice_lengths() {
  local report=$1 word chain scan_in scan_out length
  declare -a found
  while read -r word chain scan_in scan_out length; do
    [ "$word" = chain ] || continue
    [[ "$chain" =~ ^[0-3]$ && "$length" =~ ^[0-9]+$ ]] || fail "unreadable chain line: $word $chain $scan_in $scan_out $length"
    found[$chain]=$length
  done < "$report"
  for chain in 0 1 2 3; do
    [ -n "${found[$chain]:-}" ] || fail "chain $chain missing from $report"
  done
  echo "${found[@]}"
}

if [ $# -eq 3 ]; then
  top=0
  lengths=($(slice_lengths "$chain_report"))
  netlists=$netlist
else
  top=1
  [ -s "$slice_netlist" ] || fail "no slice netlist '$slice_netlist'"
  [ -s "$slice_chain_report" ] || fail "no slice chain report '$slice_chain_report'"
  slice_netlist=$(realpath "$slice_netlist")
  slice_chains=($(slice_lengths "$slice_chain_report"))
  slice_total=$((slice_chains[0] + slice_chains[1] + slice_chains[2] + slice_chains[3]))

  # Chain k of the top: its spine flops, then u_slice<k> scan_in[0] to scan_out[0] up to
  # [3], then the count of spine flops. The lockup latch of chain 0 adds no cycle.
  declare -a lengths
  chain=-1
  while IFS= read -r line; do
    if [[ "$line" =~ ^chain\ ([0-7])\ scan_in\[([0-7])\]\ scan_out\[([0-7])\]$ ]]; then
      [ "${BASH_REMATCH[1]}" = "${BASH_REMATCH[2]}" ] && [ "${BASH_REMATCH[1]}" = "${BASH_REMATCH[3]}" ] \
        || fail "chain line out of order: $line"
      chain=${BASH_REMATCH[1]}
      lanes=""
    elif [[ "$line" =~ ^\ \ u_slice([0-7])\ scan_in\[([0-3])\]\ to\ scan_out\[([0-3])\]$ ]]; then
      [ "${BASH_REMATCH[1]}" = "$chain" ] && [ "${BASH_REMATCH[2]}" = "${BASH_REMATCH[3]}" ] \
        || fail "chain $chain passes through: $line"
      lanes="$lanes${BASH_REMATCH[2]}"
    elif [[ "$line" =~ ^\ \ ([0-9]+)\ spine\ flops$ ]]; then
      [ "$lanes" = 0123 ] || fail "chain $chain runs through slice lanes '$lanes', expected 0123"
      lengths[$chain]=$((BASH_REMATCH[1] + slice_total))
    elif ! [[ "$line" =~ ^\ \ [^\ ]+\ (apb_clk|core_clk|lockup)$ ]]; then
      fail "unreadable line in $chain_report: $line"
    fi
  done < "$chain_report"
  for chain in 0 1 2 3 4 5 6 7; do
    [ -n "${lengths[$chain]:-}" ] || fail "chain $chain missing from $chain_report"
  done
  netlists="$slice_netlist $netlist"
fi

# Cell models
# Combinational cells and flops come from the slow Liberty views of both
# flavours. Yosys leaves out the clock gates, whose function is a state table,
# so their model is written here for every gate that the netlist uses.
libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R}VT_SS_nldm_*.lib* 2>/dev/null) \
  || fail "slow Liberty views missing under $platform/lib/NLDM"
[ "$(echo "$libraries" | wc -l)" -eq 10 ] || fail "expected 10 slow Liberty views, found: $libraries"
yosys -q -l "$work/cells.log" -p "$(for library in $libraries; do echo "read_liberty -ignore_miss_func $library;"; done) write_verilog -noattr $work/cells.v" \
  || fail "yosys could not read the Liberty views (see $work/cells.log)"
{
  for gate in $(cat $netlists | grep -o '\bICG[A-Za-z0-9]*_ASAP7_75t_[LR]\b' | sort -u); do
    cat <<VERILOG
module $gate (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
VERILOG
  done
  # Tap cells have no Liberty view and no function
  for cell in $(cat $netlists | grep -o '\bTAPCELL[A-Za-z0-9_]*_ASAP7_75t_[LR]\b' | sort -u); do
    echo "module $cell; endmodule"
  done
} > "$work/clock_gates.v"

# SRAM models
macros=$(ls "$root"/rtl/macros/*.sv 2>/dev/null) || fail "no SRAM models in $root/rtl/macros"

# Build and run
if [ $top -eq 0 ]; then
  bench=scan_shift_tb
  parameters=$(for chain in 0 1 2 3; do echo -n "-GLENGTH$chain=${lengths[$chain]} "; done)
else
  bench=scan_shift_top_tb
  parameters=$(for chain in 0 1 2 3 4 5 6 7; do echo -n "-GLENGTH$chain=${lengths[$chain]} "; done)
fi
echo "scan_shift: chain lengths ${lengths[*]}"
verilator --binary --timing -O1 -j "${SCAN_JOBS:-4}" --top-module $bench -Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT $parameters \
  "$work/cells.v" "$work/clock_gates.v" $macros $netlists "$here/$bench.sv" \
  > "$work/build.log" 2>&1 || fail "verilator build failed (see $work/build.log)"
timeout 1200 "$work/obj/V$bench" | tee "$work/run.log" || fail "simulation failed (see $work/run.log)"
grep -q '^scan_shift: PASS$' "$work/run.log" || fail "no PASS line in $work/run.log"
