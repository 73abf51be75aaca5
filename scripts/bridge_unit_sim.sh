#!/bin/bash
# Bridge core unit simulation
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bridge_unit
mutant=0
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --mutant) mutant=1; shift ;;
    *) echo "bridge-unit: FAIL: unknown argument $1 (use [--out DIR] [--mutant])"; exit 2 ;;
  esac
done

fail() {
  echo "bridge-unit: FAIL: $*"
  exit 1
}

bench=tb/checks/jeq_bridge_unit_tb.sv
core=rtl/jeq_bridge_core.sv
sync=rtl/jeq_sync.sv
limit=60

# Check tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$bench" "$core" "$sync"; do
  [ -f "$file" ] || fail "$file not found"
done

if [ $mutant -eq 1 ]; then
  label=mutant
else
  label=rtl
fi
run=$out/$label
rm -rf "$run"
mkdir -p "$run"
echo "bridge-unit: $label simulation in $run"

# Remove the withdrawn term from a copy of the bridge
# The edit must match exactly once, so that a change to the bridge stops the self-test.
if [ $mutant -eq 1 ]; then
  python3 - "$core" "$run/jeq_bridge_core.sv" <<'EOF' || fail "the mutation could not be applied to $core"
import sys

source, target = sys.argv[1:3]
old = "finish & !withdrawn"
text = open(source).read()
count = text.count(old)
if count != 1:
    print(f"bridge-unit: '{old}' occurs {count} times in {source}, expected once")
    sys.exit(1)
open(target, "w").write(text.replace(old, "finish"))
line = text[:text.index(old)].count("\n") + 1
print(f"bridge-unit: mutant: '{old}' replaced by 'finish' at line {line}")
EOF
  core=$run/jeq_bridge_core.sv
fi

# Compile
echo "bridge-unit: compiling $core"
iverilog -g2012 -s jeq_bridge_unit_tb -o "$run/sim.vvp" "$bench" "$sync" "$core" > "$run/compile.log" 2>&1 \
  || { cat "$run/compile.log"; fail "compilation, log $run/compile.log"; }

# Run the bench
echo "bridge-unit: running, limit $limit s"
start=$SECONDS
set +e
timeout $limit vvp -n "$run/sim.vvp" > "$run/sim.log" 2>&1
code=$?
set -e
grep "^bridge-unit:\|^BRIDGE-UNIT" "$run/sim.log" | sed 's/^/  /' || true
[ $code -ne 124 ] || fail "$label: vvp timed out after $limit s, log $run/sim.log"

# Judge the outcome
if [ $code -eq 0 ] && [ "$(tail -n 2 "$run/sim.log" | grep -c "^BRIDGE-UNIT PASS")" -eq 1 ] \
    && ! grep -q "BRIDGE-UNIT FAIL\|bridge-unit: FAIL" "$run/sim.log"; then
  outcome=passed
elif [ $code -ne 0 ] && grep -q "^BRIDGE-UNIT FAIL" "$run/sim.log"; then
  outcome=failed
else
  fail "$label: the bench ended without a result (exit $code), log $run/sim.log"
fi
failed_checks=$(grep -c "^bridge-unit: FAIL" "$run/sim.log" || true)
echo "bridge-unit: $label: bench $outcome in $((SECONDS - start)) s, $failed_checks failed checks"

if [ $mutant -eq 0 ]; then
  [ $outcome = passed ] || fail "rtl: the bench failed, log $run/sim.log"
  echo "bridge-unit: PASS (rtl)"
else
  [ $outcome = failed ] || fail "mutant survived: the bench passed with 'finish & !withdrawn' replaced by 'finish'"
  echo "bridge-unit: mutant caught"
  echo "bridge-unit: PASS (mutant)"
fi
