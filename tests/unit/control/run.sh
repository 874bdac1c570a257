#!/bin/sh
# ----------------------------------------------------------------------
# run.sh: build and run the control unit tests
# ----------------------------------------------------------------------
set -e

# RTL_DIR and BUILD_DIR let a modified copy of the RTL run on its own.

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${BUILD_DIR:-$root/build/control}
tests=${*:-"tb_window_path tb_sequencer"}

kit=$("$root/scripts/kit_sim_models.sh" "$out/kit")

# Verilator turns the SRAM model's unknown read data into random values,
# so a word read on a cycle without ce_in cannot pass by chance.
status=0
for test in $tests; do
  obj="$out/$test"
  rm -rf "$obj"
  if ! verilator --binary --timing --assert -j 4 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      --x-assign unique --x-initial unique \
      --top-module "$test" -Mdir "$obj" -o "$test" \
      "$root/tests/unit/control/$test.sv" \
      "$rtl/ddce_capture.sv" "$rtl/ddce_window_buffer.sv" "$rtl/ddce_sram.sv" \
      "$rtl/ddce_sequencer.sv" "$rtl/ddce_fft_reader.sv" "$rtl/ddce_clock_gate.sv" \
      "$root/tb/fakeram_256x128.sv" "$kit" > "$obj.build.log" 2>&1; then
    echo "FAIL $test: build, see $obj.build.log"
    status=1
    continue
  fi
  "$obj/$test" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} > "$obj.log" 2>&1 || true
  if grep -q "^PASS $test" "$obj.log"; then
    echo "PASS $test"
  else
    grep -E "ERROR|FAIL|Assertion|%Error" "$obj.log" | head -20
    echo "FAIL $test: see $obj.log"
    status=1
  fi
done
exit $status
