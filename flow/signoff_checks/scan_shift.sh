#!/usr/bin/env bash
# Scan shift simulation of a dct_slice netlist through every chain
# Usage: scan_shift.sh NETLIST CHAIN_REPORT WORK_DIR
set -euo pipefail

fail() {
  echo "scan_shift: FAIL $*" >&2
  exit 1
}

netlist=${1:-}
chain_report=${2:-}
work=${3:-}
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

# Chain lengths from the stitch report, which must name exactly four chains
declare -a lengths
while read -r word chain scan_in scan_out length; do
  [ "$word" = chain ] || continue
  [[ "$chain" =~ ^[0-3]$ && "$length" =~ ^[0-9]+$ ]] || fail "unreadable chain line: $word $chain $scan_in $scan_out $length"
  lengths[$chain]=$length
done < "$chain_report"
for chain in 0 1 2 3; do
  [ -n "${lengths[$chain]:-}" ] || fail "chain $chain missing from $chain_report"
done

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
  for gate in $(grep -o '\bICG[A-Za-z0-9]*_ASAP7_75t_[LR]\b' "$netlist" | sort -u); do
    cat <<VERILOG
module $gate (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
VERILOG
  done
} > "$work/clock_gates.v"

# SRAM models
macros=$(ls "$root"/rtl/macros/*.sv 2>/dev/null) || fail "no SRAM models in $root/rtl/macros"

# Build and run
verilator --binary --timing -O1 -j 4 --top-module scan_shift_tb -Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  -GLENGTH0="${lengths[0]}" -GLENGTH1="${lengths[1]}" -GLENGTH2="${lengths[2]}" -GLENGTH3="${lengths[3]}" \
  "$work/cells.v" "$work/clock_gates.v" $macros "$netlist" "$here/scan_shift_tb.sv" \
  > "$work/build.log" 2>&1 || fail "verilator build failed (see $work/build.log)"
timeout 600 "$work/obj/Vscan_shift_tb" | tee "$work/run.log" || fail "simulation failed (see $work/run.log)"
grep -q '^scan_shift: PASS$' "$work/run.log" || fail "no PASS line in $work/run.log"
