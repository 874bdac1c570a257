#!/bin/sh
# ----------------------------------------------------------------------
# run.sh: build and run the path search unit test
# ----------------------------------------------------------------------
# usage: tests/unit/search/run.sh [RTL_DIR] [STALL_PERCENT]
# BUILD_DIR moves the output folder.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl}
stall=${2:-30}
build=${BUILD_DIR:-$root/build/search}
out=$build/unit
mkdir -p "$out"

kit=$("$root/scripts/kit_sim_models.sh" "$build/kit")
python3 "$root/tests/unit/search/gen_search_vectors.py" "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module tb_path_search -Mdir "$out/obj" \
  "$root/tests/unit/search/tb_path_search.sv" \
  "$rtl"/ddce_path_search.sv "$rtl"/ddce_search_*.sv "$rtl"/ddce_clock_gate.sv "$kit" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

cd "$out"
./obj/Vtb_path_search +stall="$stall" | tee run.log
grep -q "^PASS" run.log
