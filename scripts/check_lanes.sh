#!/bin/bash
# Testbench at every allowed lane count
set -u
cd "$(dirname "$0")/.."

design=${DESIGN_JSON:-design.json}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
tie_models=tb/models/tie_models.v

# Check tools and inputs
for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "check_lanes: $tool not found"
    exit 1
  fi
done
for file in "$design" "$tie_models" "$kit/fakeram_256x128.v" "$kit/fakeram7_256x32.v"; do
  if [ ! -f "$file" ]; then
    echo "check_lanes: $file not found"
    exit 1
  fi
done

work=$(mktemp -d /tmp/jeq_lanes.XXXXXX)
trap 'rm -rf "$work"' EXIT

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
elif item == "period":
    print(design["clocks"][0]["period_ns"])
elif item == "timescale":
    print(bench.get("timescale") or "1ns/1ps")
EOF
}

mapfile -t rtl_files < <(read_design rtl)
mapfile -t bench_files < <(read_design bench)
mapfile -t runs < <(read_design runs)
period=$(read_design period)
timescale=$(read_design timescale)
if [ ${#rtl_files[@]} -eq 0 ] || [ ${#bench_files[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ] || [ -z "$period" ]; then
  echo "check_lanes: $design lists no RTL, bench files, runs or clock period"
  exit 1
fi

# Write the memory models with a plain write and a model of the clock gate
# The kit's memory model ORs a write into the old word, which no macro does.
for memory in fakeram_256x128 fakeram7_256x32; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/$memory.v" > "$work/$memory.v"
  if ! grep -q "mem\[addr_in\] <= wd_in;" "$work/$memory.v"; then
    echo "check_lanes: the write of $memory could not be made plain"
    exit 1
  fi
done
cat > "$work/icg_model.v" <<'EOF'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

failed=0
failures=""
for lanes in 6 7 8; do
  echo "=== lanes $lanes: building"
  copy="$work/lanes$lanes"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  sed -i "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$copy/rtl/jeq_pkg.sv"
  if ! grep -q "localparam int LANES = $lanes;" "$copy/rtl/jeq_pkg.sv"; then
    echo "check_lanes: LANES could not be set in jeq_pkg.sv"
    exit 1
  fi
  sources=()
  for file in "${rtl_files[@]}"; do
    sources+=("$copy/$file")
  done
  if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -j 2 --top-module "$(python3 -c "import json; print(json.load(open('$design'))['bench']['top'])")" \
      -Mdir "$copy/obj" -o bench "${sources[@]}" "$work/icg_model.v" "$tie_models" "$work/fakeram_256x128.v" \
      "$work/fakeram7_256x32.v" "${bench_files[@]}" > "$copy/build.log" 2>&1; then
    grep -m 5 "%Error" "$copy/build.log"
    echo "=== lanes $lanes: build FAILED"
    failed=$((failed + 1))
    failures="$failures lanes$lanes:build"
    continue
  fi

  # Run every bench run from the repository root
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$copy/$name.log"
    start=$SECONDS
    # shellcheck disable=SC2086
    timeout 300 "$copy/obj/bench" $run "+period_ns=$period" > "$log" 2>&1
    code=$?
    last=$(grep -v -E "^(FIGURE |- |$)" "$log" | tail -n 1)
    if [ $code -eq 0 ] && ! grep -q "BENCH FAIL" "$log" && [ "$last" = "BENCH PASS" ]; then
      echo "lanes $lanes $name: pass in $((SECONDS - start)) s"
    else
      echo "lanes $lanes $name: FAIL (exit $code)"
      grep -m 3 -E "MISMATCH|BENCH FAIL|%Error" "$log"
      failed=$((failed + 1))
      failures="$failures lanes$lanes:$name"
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "check_lanes: $failed failures:$failures"
  exit 1
fi
echo "check_lanes: every run passes at LANES 6, 7 and 8"
