#!/bin/sh
# ----------------------------------------------------------------------
# run.sh: record output unit test
# ----------------------------------------------------------------------
# Usage: run.sh BUILD_DIR [RTL_DIR]
set -e
here=$(cd "$(dirname "$0")" && pwd)
out=${1:?build folder}
rtl=${2:-$here/../../../rtl}
mkdir -p "$out"

verilator --binary --timing --timescale 1ps/1ps --assert -Wno-fatal \
  --top-module tb_record_out --Mdir "$out/record_out" -o sim \
  "$rtl/ddce_record_out.sv" "$here/tb_record_out.sv" > "$out/record_out.build.log"
"$out/record_out/sim" +verilator+seed+1 | tee "$out/record_out.log"
grep -q '^PASS tb_record_out' "$out/record_out.log"
