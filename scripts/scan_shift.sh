#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift.sh: scan shift simulation of a gate-level netlist
# ----------------------------------------------------------------------
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?usage: scan_shift.sh NETLIST OUTDIR}
out=${2:?usage: scan_shift.sh NETLIST OUTDIR}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
mkdir -p "$out"
out=$(cd "$out" && pwd)
start=$(date +%s)

# Tools
for tool in tclsh iverilog vvp verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
icarus=$(iverilog -V 2>&1 | head -1)
case $icarus in
  *"version 1"[3-9]*) ;;
  *) fail "Icarus Verilog 13 needed, found '${icarus:-none}'" ;;
esac
case $(verilator --version) in
  "Verilator 5."*) ;;
  *) fail "Verilator 5 needed" ;;
esac

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# The kit has RVT models only, so LVT and SLVT copies of the combinational
# cells are renamed at run time. The sequential cells come from the own
# models, which are first held against the kit's in Icarus.
models="$out/models"
mkdir -p "$models"
combinational=""
for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
  [ -s "$kit/asap7sc7p5t_$file.v" ] || fail "no kit model $kit/asap7sc7p5t_$file.v"
  combinational="$combinational $kit/asap7sc7p5t_$file.v"
done
[ -s "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || fail "no kit model $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -s "$kit/empty.v" ] || fail "no kit model $kit/empty.v"
for threshold in L SL; do
  cat $combinational "$kit/empty.v" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" \
    > "$models/asap7_$threshold.v"
done

rm -f "$out/scan_cells.vvp"
if ! iverilog -g2012 -o "$out/scan_cells.vvp" -s scan_cells_tb \
    "$root/tests/scan/scan_cells_tb.sv" "$root/tests/scan/scan_cell_models.sv" \
    "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/cells_build.log" 2>&1; then
  grep -i 'error' "$out/cells_build.log" | head -20
  fail "cell testbench compile errors, see $out/cells_build.log"
fi
status=0
timeout 120 vvp -n "$out/scan_cells.vvp" > "$out/cells_run.log" 2>&1 || status=$?
[ $status -eq 0 ] || fail "cell testbench exit code $status, see $out/cells_run.log"
grep '^ERROR' "$out/cells_run.log" || true
grep '^PASS scan_cells' "$out/cells_run.log" || fail "own cell models differ from the kit, see $out/cells_run.log"

# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------

if ! tclsh "$root/scripts/scan_trace.tcl" "$netlist" "$out" > "$out/trace.log" 2>&1; then
  cat "$out/trace.log"
  fail "chain trace failed, see $out/trace.log"
fi
cat "$out/trace.log"
grep -q '^PASS scan_trace' "$out/trace.log" || fail "no verdict in $out/trace.log"

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# Icarus needs minutes per thousand shift cycles on this netlist, so the
# shift runs in Verilator. Optimization is kept low because the generated
# C++ is large and runs for about a second.
rm -rf "$out/verilator"
if ! timeout 1200 verilator --binary --timing -j 4 --build-jobs 4 \
    -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-assign unique --x-initial unique \
    --top-module scan_shift_tb -Mdir "$out/verilator" -o scan_shift_sim \
    "$root/tests/scan/scan_shift_tb.sv" "$netlist" "$root/tb/fakeram_256x128.sv" \
    "$root/tests/scan/scan_cell_models.sv" "$models/asap7_L.v" "$models/asap7_SL.v" \
    > "$out/build.log" 2>&1; then
  grep -E '%Error|error:|Terminated' "$out/build.log" | head -20
  fail "simulation build failed, see $out/build.log"
fi
[ -x "$out/verilator/scan_shift_sim" ] || fail "no simulation binary, see $out/build.log"

# Verilator has two states, so an unknown value appears as a random one.
# Two runs from different random initial states show it as a mismatch.
for seed in 1 2; do
  status=0
  timeout 600 "$out/verilator/scan_shift_sim" $(cat "$out/chains.args") \
    +verilator+rand+reset+2 +verilator+seed+$seed > "$out/run_$seed.log" 2>&1 || status=$?
  [ $status -eq 124 ] && fail "time-out after 600 s, see $out/run_$seed.log"
  [ $status -ne 0 ] && fail "simulator exit code $status, see $out/run_$seed.log"

  echo "Run with initial state seed $seed"
  grep -E '^(ERROR|chain|[0-9])' "$out/run_$seed.log" || true
  verdict=$(grep -m 1 '^FAIL scan_shift' "$out/run_$seed.log" || true)
  [ -n "$verdict" ] && fail "${verdict#FAIL scan_shift: }, seed $seed"
  grep -q '^ERROR' "$out/run_$seed.log" && fail "errors without a verdict, see $out/run_$seed.log"
  pass=$(grep '^PASS scan_shift' "$out/run_$seed.log") || fail "no verdict in $out/run_$seed.log"
done

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

flops=$(sed -n 's/^PASS scan_trace: \([0-9]*\) chains, \([0-9]*\) scan flops$/\2/p' "$out/trace.log")
echo "PASS scan_shift: ${pass#PASS scan_shift: }, $flops scan flops, 2 runs, $(( $(date +%s) - start )) s"
