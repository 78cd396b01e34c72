#!/usr/bin/env bash
# Four-state Icarus simulation of dct_top: no control output unknown after reset
# Usage: four_state_reset.sh RTL_DIR WORK_DIR
set -euo pipefail

fail() {
  echo "four_state_reset: FAIL $*" >&2
  exit 1
}

rtl=${1:-}
work=${2:-}
[ -n "$rtl" ] && [ -f "$rtl/top/dct_top.sv" ] || fail "no dct_top.sv under '$rtl'"
[ -n "$work" ] || fail "no work directory given"
for tool in yosys iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found (Debian package iverilog for Icarus)"
done
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(realpath "$rtl")
mkdir -p "$work"
work=$(realpath "$work")
rm -f "$work"/dct_top_flat.v "$work"/sim.vvp "$work"/run.log

sources=$(ls "$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv 2>/dev/null | tr '\n' ' ') || fail "RTL folders incomplete under $rtl"
macros=$(ls "$rtl"/macros/*.sv 2>/dev/null | tr '\n' ' ') || fail "no SRAM models under $rtl/macros"
[ "$(echo $macros | wc -w)" -eq 3 ] || fail "expected 3 SRAM models, found: $macros"

# Icarus cannot elaborate the RTL as written (arrays indexed by generate loop variables in
# the crossbars), so Yosys converts it to plain Verilog first. The SRAMs stay blackboxes
# there and are simulated from their own models, which power up unknown.
blackboxes=$(for macro in $macros; do echo -n "--blackboxed-module $(basename "$macro" .sv) "; done)
timeout 300 yosys -q -l "$work/convert.log" -p "read_slang $blackboxes $macros $sources --top dct_top; \
  hierarchy -top dct_top; proc; flatten; bwmuxmap; bmuxmap; demuxmap; opt_clean; \
  write_verilog -noattr $work/dct_top_flat.v" > /dev/null 2>&1 \
  || fail "yosys could not convert the RTL (see $work/convert.log)"
rams=$(grep -c -E '^\s*(fakeram7_256x32|fakeram_256x64|fakeregfile_128x64) ' "$work/dct_top_flat.v" || true)
[ "$rams" -eq 72 ] || fail "converted netlist has $rams SRAM instances, expected 72"

# Build and run
timeout 300 iverilog -g2012 -o "$work/sim.vvp" -s four_state_reset_tb \
  "$work/dct_top_flat.v" $macros "$here/four_state_reset_tb.sv" > "$work/build.log" 2>&1 \
  || fail "iverilog build failed (see $work/build.log)"
timeout 300 vvp -n "$work/sim.vvp" > "$work/run.log" 2>&1 || { cat "$work/run.log"; fail "simulation stopped (see $work/run.log)"; }
grep '^four_state_reset:' "$work/run.log" || true
grep -q '^four_state_reset: FAIL' "$work/run.log" && fail "unknown or missing outputs (see $work/run.log)"
grep -q '^four_state_reset: PASS$' "$work/run.log" || fail "no PASS line in $work/run.log"
