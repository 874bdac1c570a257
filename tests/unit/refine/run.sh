#!/bin/sh
# ----------------------------------------------------------------------
# run.sh: build and run the refinement bank unit test
# ----------------------------------------------------------------------
# usage: tests/unit/refine/run.sh [RTL_DIR] [LANES...]
# BUILD_DIR moves the output folder.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl}
if [ $# -gt 0 ]; then shift; fi
lanes=${*:-2 3 4}
build=${BUILD_DIR:-$root/build/search}
out=$build/refine
mkdir -p "$out"

kit=$("$root/scripts/kit_sim_models.sh" "$build/kit")
python3 "$root/tests/unit/refine/gen_refine_vectors.py" "$out"

status=0
for l in $lanes; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --top-module tb_refine_bank -GLANES="$l" -Mdir "$out/obj$l" \
    "$root/tests/unit/refine/tb_refine_bank.sv" \
    "$rtl"/ddce_refine_bank.sv "$rtl"/ddce_refine_lane.sv "$rtl"/ddce_refine_power.sv \
    "$rtl"/ddce_refine_gain.sv "$rtl"/ddce_phasor_rom.sv "$rtl"/ddce_clock_gate.sv "$kit" \
    > "$out/build$l.log" 2>&1 || { tail -20 "$out/build$l.log"; exit 1; }
  (cd "$out" && "./obj$l/Vtb_refine_bank" +stall=30 | tee "run$l.log")
  grep -q "^PASS" "$out/run$l.log" || status=1
done
exit $status
