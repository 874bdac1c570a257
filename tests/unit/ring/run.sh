#!/bin/sh
# ----------------------------------------------------------------------
# run.sh: ring node and constants crossing unit tests
# ----------------------------------------------------------------------
# Usage: run.sh BUILD_DIR [RTL_DIR]
set -e
here=$(cd "$(dirname "$0")" && pwd)
out=${1:?build folder}
rtl=${2:-$here/../../../rtl}
mkdir -p "$out"
status=0

verilator --binary --timing --timescale 1ps/1ps --assert -Wno-fatal \
  --top-module tb_ring_node --Mdir "$out/ring_node" -o sim \
  "$rtl/ddce_ring_node.sv" "$here/tb_ring_node.sv" > "$out/ring_node.build.log"
"$out/ring_node/sim" | tee "$out/ring_node.log" || true
grep -q '^PASS tb_ring_node' "$out/ring_node.log" || status=1

verilator --binary --timing --timescale 1ps/1ps --assert -Wno-fatal \
  --top-module tb_const_cdc --Mdir "$out/const_cdc" -o sim \
  "$rtl/ddce_sync.sv" "$rtl/ddce_reset_sync.sv" "$rtl/ddce_const_cdc.sv" "$here/tb_const_cdc.sv" > "$out/const_cdc.build.log"
"$out/const_cdc/sim" | tee "$out/const_cdc.log" || true
grep -q '^PASS tb_const_cdc' "$out/const_cdc.log" || status=1

exit $status
