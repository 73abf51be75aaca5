#!/bin/bash
# Estimator assertion simulation
set -u
cd "$(dirname "$0")/.."

mode=runs
out=build/assertions
jobs=4
while [ $# -gt 0 ]; do
  case $1 in
    --mutants) mode=mutants; shift ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "assertions: FAIL: unknown argument $1 (use [--mutants] [--out DIR] [--jobs N])"; exit 2 ;;
  esac
done

fail() {
  echo "assertions: FAIL: $*"
  exit 1
}

design=design.json
checker=tb/checks/jeq_estimator_assertions.sv
tie_models=tb/models/tie_models.v
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog

# Check tools and inputs
for tool in verilator python3 timeout make; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$design" "$checker" "$tie_models" "$kit/fakeram_256x128.v" "$kit/fakeram7_256x32.v"; do
  [ -f "$file" ] || fail "$file not found"
done

# Read the design and bench lists
read_design() {
  python3 - "$design" "$1" <<'EOF'
import json
import sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
item = sys.argv[2]
if item == "rtl":
    print("\n".join(design["files"]))
elif item == "bench":
    print("\n".join(bench["files"]))
elif item == "runs":
    print("\n".join(bench["plusargs"]))
elif item == "top":
    print(bench["top"])
elif item == "period":
    print(design["clocks"][0]["period_ns"])
elif item == "timescale":
    print(bench.get("timescale") or "1ns/1ps")
elif item == "options":
    options = []
    for define in (design.get("defines") or []) + (bench.get("defines") or []):
        options.append("-D" + define)
    for folder in (design.get("inc") or []) + (bench.get("inc") or []):
        options.append("-I" + folder)
    print("\n".join(options))
EOF
}

mapfile -t rtl_files < <(read_design rtl)
mapfile -t bench_files < <(read_design bench)
mapfile -t runs < <(read_design runs)
mapfile -t options < <(read_design options)
top=$(read_design top)
period=$(read_design period)
timescale=$(read_design timescale)
if [ ${#rtl_files[@]} -eq 0 ] || [ ${#bench_files[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ] || [ -z "$top" ] || [ -z "$period" ]; then
  fail "$design lists no RTL, bench files, runs, bench top or clock period"
fi

mkdir -p "$out/models"

# Write the memory models with a plain write and a model of the clock gate
# The kit's memory model ORs a write into the old word, which no macro does.
for memory in fakeram_256x128 fakeram7_256x32; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/$memory.v" > "$out/models/$memory.v"
  grep -q "mem\[addr_in\] <= wd_in;" "$out/models/$memory.v" || fail "the write of $memory could not be made plain"
done
cat > "$out/models/icg_model.v" <<'EOF'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# Build the bench and the checker on one RTL tree: build NAME RTL_ROOT
build() {
  local name=$1
  local root=$2
  local sources=()
  local file
  for file in "${rtl_files[@]}"; do
    sources+=("$root/$file")
  done
  echo "assertions: $name: building"
  local start=$SECONDS
  # Compile the model at -O1, because the build takes far longer than all the runs.
  if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" --top-module "$top" -Mdir "$out/$name/obj" -o bench \
      "${options[@]}" "${sources[@]}" "$out/models/icg_model.v" "$tie_models" "$out/models/fakeram_256x128.v" \
      "$out/models/fakeram7_256x32.v" "${bench_files[@]}" "$checker" > "$out/$name/build.log" 2>&1; then
    grep -m 5 "%Error" "$out/$name/build.log"
    echo "assertions: $name: build FAILED, log $out/$name/build.log"
    return 1
  fi
  echo "assertions: $name: built in $((SECONDS - start)) s"
}

# Run one bench run and print its outcome: simulate NAME RUN_LABEL LOG PLUSARGS...
# The outcome is pass, fired RULE, or fail. Verilator stops a run at its first $error.
simulate() {
  local name=$1
  local label=$2
  local log=$3
  shift 3
  local start=$SECONDS
  timeout 300 "$out/$name/obj/bench" "$@" "+period_ns=$period" > "$log" 2>&1
  local code=$?
  local last
  last=$(grep -v -E "^(FIGURE |assertions: |- |$)" "$log" | tail -n 1)
  local rule
  rule=$(grep -m 1 -o -E "Assertion failed in [^:]*: [a-z ]+ rule" "$log" | sed 's/.*: //')
  if [ $code -eq 124 ]; then
    outcome="fail"
    echo "assertions: $name $label: FAIL, timed out after 300 s"
  elif [ -n "$rule" ]; then
    outcome="fired $rule"
    echo "assertions: $name $label: $rule fired in $((SECONDS - start)) s"
    grep -m 1 "Assertion failed" "$log" | sed 's/^/  /'
  elif [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error" "$log" \
      && grep -q "^assertions: " "$log"; then
    outcome="pass"
    echo "assertions: $name $label: pass in $((SECONDS - start)) s, $(grep -m 1 "^assertions: " "$log" | sed 's/^assertions: //')"
  else
    outcome="fail"
    echo "assertions: $name $label: FAIL (exit $code), log $log"
    grep -m 3 -E "MISMATCH|BENCH FAIL|%Error|watchdog" "$log" | sed 's/^/  /'
    grep -q "^assertions: " "$log" || echo "  no assertion summary in the log"
  fi
}

# Name a run after its plusargs
run_name() {
  echo "$1" | tr -d '+' | tr ' ' ','
}

# Check the unmodified RTL from a start of zeros and from two random starts
if [ "$mode" = runs ]; then
  rm -rf "$out/rtl"
  mkdir -p "$out/rtl/logs"
  build rtl . || fail "build"
  starts=("+verilator+seed+1" "+verilator+rand+reset+2 +verilator+seed+2" "+verilator+rand+reset+2 +verilator+seed+3")
  labels=("zero start" "random start 2" "random start 3")
  failed=0
  failures=""
  total=0
  for index in "${!starts[@]}"; do
    for run in "${runs[@]}"; do
      name=$(run_name "$run")
      total=$((total + 1))
      simulate rtl "$name, ${labels[$index]}" "$out/rtl/logs/$name.start$index.log" ${starts[$index]} $run
      if [ "$outcome" != pass ]; then
        failed=$((failed + 1))
        failures="$failures $name/start$index"
      fi
    done
  done
  [ $failed -eq 0 ] || fail "$failed of $total runs:$failures"
  echo "assertions: PASS, $total runs with no assertion fired"
  exit 0
fi

# Apply one mutation to a copy of the RTL: mutate NAME ROOT
# Each edit must match its line exactly once, so that an RTL change stops the self-test.
mutate() {
  python3 - "$1" "$2" <<'EOF'
import sys

name, root = sys.argv[1:3]
edits = {
    "pilot_hold": ("rtl/jeq_mac_lane.sv",
        "    logic [2*ELEMENT_BITS-1:0] value;\n"
        "\n"
        "    always_ff @(posedge lane_clk) begin\n"
        "      if (pilot_load) begin\n"
        "        value <= pilots[24*INDEX +: 24];\n"
        "      end\n"
        "    end\n",
        "    logic [2*ELEMENT_BITS-1:0] value;\n"
        "    logic [2*ELEMENT_BITS-1:0] stored;\n"
        "\n"
        "    always_ff @(posedge lane_clk) begin\n"
        "      stored <= pilot_load ? pilots[24*INDEX +: 24] : value;\n"
        "    end\n"
        "\n"
        "    assign value = stored ^ ((LANE == 0 && n == 1) ? 24'h800000 : 24'h000000);\n"),
    "clock_gate": ("rtl/jeq_scheduler.sv",
        "  assign lane_enable = ms_ready | active | product_pending;\n",
        "  assign lane_enable = 1'b1 | product_pending;\n"),
    "weight_read": ("rtl/jeq_scheduler.sv",
        "      read_next = advance & tap_enabled & (tap_slot == 3'd2) & (remaining > 11'(4 * LANES));\n",
        "      read_next = advance & tap_enabled & (tap_slot == 3'd2) & 1'b1;\n"),
}
path, old, new = edits[name]
text = open(f"{root}/{path}").read()
count = text.count(old)
if count != 1:
    print(f"assertions: {name}: the line to mutate occurs {count} times in {path}, expected once")
    sys.exit(1)
open(f"{root}/{path}", "w").write(text.replace(old, new))
print(f"assertions: {name}: mutated {path}")
EOF
}

mutants=(pilot_hold clock_gate weight_read)
rules=("pilot hold rule" "clock gate rule" "weight read rule")

# Apply every mutation before the first build, to stop early on a changed line
for mutant in "${mutants[@]}"; do
  copy=$out/$mutant
  rm -rf "$copy"
  mkdir -p "$copy/logs"
  for file in "${rtl_files[@]}"; do
    mkdir -p "$copy/$(dirname "$file")"
    cp "$file" "$copy/$file"
  done
  mutate "$mutant" "$copy" || fail "$mutant could not be applied"
done

# Check that each mutation fires its own rule
failed=0
failures=""
for index in "${!mutants[@]}"; do
  mutant=${mutants[$index]}
  rule=${rules[$index]}
  copy=$out/$mutant
  if ! build "$mutant" "$copy"; then
    failed=$((failed + 1))
    failures="$failures $mutant"
    continue
  fi
  fired=0
  broken=0
  for run in "${runs[@]}"; do
    name=$(run_name "$run")
    simulate "$mutant" "$name" "$copy/logs/$name.log" "+verilator+seed+1" $run
    case $outcome in
      "fired $rule") fired=$((fired + 1)) ;;
      pass) ;;
      *) broken=$((broken + 1)) ;;
    esac
  done
  echo "assertions: $mutant: $rule fired in $fired of ${#runs[@]} runs, $broken runs ended otherwise"
  if [ $fired -eq 0 ] || [ $broken -ne 0 ]; then
    failed=$((failed + 1))
    failures="$failures $mutant"
  fi
done
[ $failed -eq 0 ] || fail "mutations not caught by their own rule:$failures"
echo "assertions: PASS, each of the ${#mutants[@]} mutations fires its own rule"
