#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_broken_link.sh: shift check on two netlists with a broken link
# ----------------------------------------------------------------------
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:?usage: scan_broken_link.sh NETLIST OUTDIR}
out=${2:?usage: scan_broken_link.sh NETLIST OUTDIR}

fail() {
  echo "FAIL scan_broken_link: $*"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out"

# Chain order of the intact netlist
tclsh "$root/scripts/scan_trace.tcl" "$netlist" "$out/intact" > "$out/intact_trace.log" 2>&1 \
  || fail "trace of the intact netlist failed, see $out/intact_trace.log"

middle_flop() {
  awk -v chain="$1" '$1 == chain { flops[$2] = $3; count = $2 } END { print flops[int((count + 1) / 2)] }' \
    "$out/intact/chain_order.txt"
}

# One pin of one instance is tied to a constant in a copy of the netlist.
tie_pin() {
  local instance=$1 pin=$2 value=$3 copy=$4
  awk -v name="$instance" -v pin="$pin" -v value="$value" '
    !inside && /^ *[A-Za-z_][A-Za-z0-9_]* +[^ ].*\(/ {
      candidate = $2
      sub(/^\\/, "", candidate)
      inside = (candidate == name)
    }
    inside {
      changed += sub("\\." pin "\\([^)]*\\)", "." pin "(" value ")")
      if ($0 ~ /\);[ \t]*$/) {
        inside = 0
      }
    }
    { print }
    END { exit changed == 1 ? 0 : 1 }
  ' "$netlist" > "$copy" || fail "pin $pin of $instance not found once in $netlist"
}

# ----------------------------------------------------------------------
# Scan input tied low
# ----------------------------------------------------------------------

# The trace must stop at the tied pin of chain 3.
flop=$(middle_flop 3)
[ -n "$flop" ] || fail "no flop in chain 3"
tie_pin "$flop" SI "1'b0" "$out/tied_link.v"
if "$root/scripts/scan_shift.sh" "$out/tied_link.v" "$out/tied_link" > "$out/tied_link.log" 2>&1; then
  fail "scan input of $flop tied low, and the check passed"
fi
grep -qF "ERROR scan_trace: chain 3 broken: SI of $flop is tied to 1'b0" "$out/tied_link.log" \
  || fail "tied scan input of $flop not reported, see $out/tied_link.log"
grep -q '^FAIL scan_shift: chain trace failed' "$out/tied_link.log" \
  || fail "no chain trace verdict, see $out/tied_link.log"
echo "Scan input of $flop tied low: rejected by the chain trace"

# ----------------------------------------------------------------------
# Scan enable tied low
# ----------------------------------------------------------------------

# The trace still finds every chain, so the shift simulation must show
# the flop taking its functional input in chain 5 alone.
flop=$(middle_flop 5)
[ -n "$flop" ] || fail "no flop in chain 5"
tie_pin "$flop" SE "1'b0" "$out/enable_low.v"
if "$root/scripts/scan_shift.sh" "$out/enable_low.v" "$out/enable_low" > "$out/enable_low.log" 2>&1; then
  fail "scan enable of $flop tied low, and the check passed"
fi
grep -q '^PASS scan_trace' "$out/enable_low.log" \
  || fail "the chain trace did not pass on the enable case, see $out/enable_low.log"
grep -q '^FAIL scan_shift: 1 of 8 chains with mismatches' "$out/enable_low.log" \
  || fail "no mismatch verdict, see $out/enable_low.log"
mismatches=$(awk '$1 == 5 && NF == 5 { print $5; exit }' "$out/enable_low/run_1.log")
[ "${mismatches:-0}" -gt 0 ] || fail "no mismatches in chain 5, see $out/enable_low.log"
echo "Scan enable of $flop tied low: rejected by the shift simulation, $mismatches mismatches in chain 5"

echo "PASS scan_broken_link: both broken netlists rejected"
