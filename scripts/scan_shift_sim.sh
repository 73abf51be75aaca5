#!/bin/bash
# Scan shift simulation
set -euo pipefail

netlist=""
out=build/scan_sim
chains=16
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    *) echo "scan-sim: FAIL: unknown argument $1 (use --netlist FILE [--out DIR] [--chains N])"; exit 2 ;;
  esac
done

fail() {
  echo "scan-sim: FAIL: $*"
  exit 1
}

# Check tools and inputs
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -n "$netlist" ] || fail "no netlist given"
[ -f "$netlist" ] || fail "netlist $netlist not found"
scripts=$(cd "$(dirname "$0")" && pwd)
rm -rf "$out"
mkdir -p "$out"
echo "scan-sim: $netlist in $out"

# Write run-time cell and memory models
python3 "$scripts/sim_cell_models.py" "$out/models" "$netlist" || fail "cell models"

# Trace the chains and write the testbench
python3 "$scripts/scan_chains.py" "$netlist" "$out/models/models.f" "$out" --chains "$chains" || fail "chain tracing"

# Compile and shift
echo "scan-sim: compiling"
iverilog -g2012 -s scan_shift_tb -o "$out/sim.vvp" "$out/scan_shift_tb.sv" "$netlist" -f "$out/models/models.f" \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "compilation"; }
echo "scan-sim: shifting"
if ! timeout 3600 vvp -n "$out/sim.vvp" > "$out/shift.log" 2>&1; then
  echo "scan-sim: vvp stopped or timed out"
fi
grep "^scan-sim:\|^SCAN" "$out/shift.log" || true
grep -q "^SCAN PASS$" "$out/shift.log" || fail "shift simulation, see $out/shift.log"
echo "scan-sim: PASS"
