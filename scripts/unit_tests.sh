#!/usr/bin/env bash
# ----------------------------------------------------------------------
# unit_tests.sh: every unit testbench, in parallel
# ----------------------------------------------------------------------
# Usage: scripts/unit_tests.sh [BUILD_DIR]
# RTL_DIR runs the tests on another copy of the RTL.
# Fails when any unit test fails or cannot run.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/unit}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$out"

declare -A commands=(
  [fft]="make -C $root/tests/unit/fft BUILD=$out/fft RTL=$rtl"
  [control]="env BUILD_DIR=$out/control RTL_DIR=$rtl sh $root/tests/unit/control/run.sh"
  [search]="env BUILD_DIR=$out/search sh $root/tests/unit/search/run.sh $rtl 30"
  [refine]="env BUILD_DIR=$out/refine sh $root/tests/unit/refine/run.sh $rtl 2 3 4"
  [ring]="sh $root/tests/unit/ring/run.sh $out/ring $rtl"
  [output]="sh $root/tests/unit/output/run.sh $out/output $rtl"
)

# Launch
declare -A pids
for name in "${!commands[@]}"; do
  ${commands[$name]} > "$out/$name.log" 2>&1 &
  pids[$name]=$!
done

# Collect
status=0
for name in $(echo "${!pids[@]}" | tr ' ' '\n' | sort); do
  if wait "${pids[$name]}"; then
    echo "PASS unit $name"
  else
    echo "FAIL unit $name (see $out/$name.log)"
    status=1
  fi
done
exit $status
