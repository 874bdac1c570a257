#!/usr/bin/env bash
# ----------------------------------------------------------------------
# four_state.sh: Icarus run of the reset testbench
# ----------------------------------------------------------------------
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/fourstate}

# RTL_DIR runs the testbench on another copy of the RTL.
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$out"

fail() {
  echo "FAIL four-state: $*"
  exit 1
}

# Build
kit=$("$root/scripts/kit_sim_models.sh" "$out/kit") || fail "no kit cell models"
# Older Icarus releases reject more of the RTL than version 13.
version=$(iverilog -V 2>&1 | head -1)
[[ $version =~ version\ 1[3-9] ]] || fail "Icarus Verilog 13 needed, found '${version:-none}'"
rm -f "$out/reset_tb.vvp"
iverilog -g2012 -o "$out/reset_tb.vvp" -s konya_ddce_reset_tb \
  "$root/tests/four_state/konya_ddce_reset_tb.sv" \
  "$rtl"/*.sv "$root/tb/fakeram_256x128.sv" "$kit" > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$out/reset_tb.vvp" ]; then
  grep 'error' "$out/build.log" | head -20
  fail "compile errors, see $out/build.log"
fi

# Run
timeout 600 vvp -n "$out/reset_tb.vvp" > "$out/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out after 600 s, see $out/run.log"
[ $status -ne 0 ] && fail "simulator exit code $status, see $out/run.log"

# Verdict
grep '^UNKNOWN' "$out/run.log"
verdict=$(grep -m 1 '^FAIL four_state' "$out/run.log")
[ -n "$verdict" ] && fail "${verdict#FAIL four_state: }"
grep -q '^UNKNOWN' "$out/run.log" && fail "unknown outputs without a verdict"
pass=$(grep '^PASS four_state' "$out/run.log") || fail "no verdict in $out/run.log"
echo "PASS four-state: ${pass#PASS four_state: }"
