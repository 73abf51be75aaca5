#!/bin/bash
# Four-state reset simulation
set -euo pipefail

design=design.json
netlist=""
out=""
cycles=300
while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    *) echo "reset-xsim: FAIL: unknown argument $1 (use [--design FILE] [--netlist FILE] [--out DIR] [--cycles N])"; exit 2 ;;
  esac
done

fail() {
  echo "reset-xsim: FAIL: $*"
  exit 1
}

# Check tools and inputs
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -f "$design" ] || fail "$design not found"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "netlist $netlist not found"
scripts=$(cd "$(dirname "$0")" && pwd)

if [ -n "$netlist" ]; then
  label=netlist
else
  label=rtl
fi
out=${out:-build/reset_xsim/$label}
rm -rf "$out"
mkdir -p "$out"
echo "reset-xsim: $label simulation in $out"

# Write run-time cell and memory models
python3 "$scripts/sim_cell_models.py" "$out/models" ${netlist:+"$netlist"} || fail "cell models"

# Elaborate the RTL with the synthesis front end before simulation. Icarus does not parse
# every SystemVerilog construct of the RTL, and in the elaborated form each if and case is a
# multiplexer, which passes an unknown select on instead of taking one branch.
if [ -n "$netlist" ]; then
  design_netlist=$netlist
else
  command -v yosys >/dev/null || fail "yosys not found"
  python3 - "$design" "$out/elaborate.ys" "$out" <<'PYTHON' || fail "cannot read $design"
import json, os, sys
design_path, script_path, out = sys.argv[1:4]
design = json.load(open(design_path))
root = os.path.dirname(os.path.abspath(design_path))
options = []
for define in design.get("defines") or []:
    options.append("-D" + define)
for folder in design.get("inc") or []:
    options.append("-I" + os.path.join(root, folder))
files = []
for file in design["files"]:
    path = os.path.join(root, file)
    if not os.path.exists(path):
        sys.exit(f"reset-xsim: {path} not found")
    files.append(path)
top = design["top"]
if top != "jayapura_eq":
    sys.exit(f"reset-xsim: top {top} is not jayapura_eq")
open(script_path, "w").write(f"""read_verilog -lib {out}/models/stubs.v
read_slang {' '.join(options)} {' '.join(files)} --top {top}
hierarchy -top {top}
proc
bwmuxmap
bmuxmap
demuxmap
opt_clean
write_verilog -noattr {out}/rtl.v
""")
PYTHON
  echo "reset-xsim: elaborating the RTL"
  yosys -q -l "$out/elaborate.log" -s "$out/elaborate.ys" > /dev/null 2>&1 || { tail -20 "$out/elaborate.log"; fail "elaboration"; }
  design_netlist=$out/rtl.v
fi

# Write the testbench
cat > "$out/reset_xsim_tb.sv" <<'EOF'
`timescale 1ps/1fs
module reset_xsim_tb;

  localparam real CLK_HALF_PS = 488.28125;
  localparam real RING_HALF_PS = 5000.0;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int RING_RESET_CYCLES = 4;
  localparam int SETTLE_EDGES = 4;
  localparam int RUN_BEFORE_RESET = 20;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic in_last = 1'b0;
  logic in_pilot = 1'b0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic [1:0] in_channel = '0;
  logic [7:0] in_minislot = '0;
  logic [1:0] in_wset = '0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  wire out_valid;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire [11:0] out_scale;
  wire [6:0] out_tag;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire [15:0] scan_out;

  jayapura_eq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_pilot       (in_pilot),
    .in_i           (in_i),
    .in_q           (in_q),
    .in_channel     (in_channel),
    .in_minislot    (in_minislot),
    .in_wset        (in_wset),
    .out_valid      (out_valid),
    .out_i          (out_i),
    .out_q          (out_q),
    .out_scale      (out_scale),
    .out_tag        (out_tag),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Start the ring clock at an odd phase to keep the domains apart
  initial forever #(CLK_HALF_PS) clk = ~clk;
  initial begin
    #1733;
    forever #(RING_HALF_PS) ring_clk = ~ring_clk;
  end

  // Check outputs mid-cycle once a domain is armed
  logic core_check = 1'b0;
  logic ring_check = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int errors = 0;

  always @(negedge clk) begin
    if (core_check) begin
      core_samples++;
      if ((^{out_valid, out_i, out_q, out_scale, out_tag}) === 1'bx) begin
        errors++;
        if (errors <= REPORT_LIMIT)
          $display("reset-xsim: %0.3f ns unknown core output: out_valid=%b out_i=%b out_q=%b out_scale=%b out_tag=%b",
                   $realtime / 1000.0, out_valid, out_i, out_q, out_scale, out_tag);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_check) begin
      ring_samples++;
      if ((^ring_out_valid) === 1'bx) begin
        errors++;
        if (errors <= REPORT_LIMIT)
          $display("reset-xsim: %0.3f ns unknown ring output: ring_out_valid=%b", $realtime / 1000.0, ring_out_valid);
      end
    end
  end

  task automatic note(input string text);
    $display("reset-xsim: %0.3f ns %s", $realtime / 1000.0, text);
  endtask

  // Release a reset and arm its checks. The synchronized reset ends after the second
  // edge that samples the port high, and outputs are checked from two cycles later.
  task automatic release_core();
    @(negedge clk);
    rst_n = 1'b1;
    note("rst_n released");
    repeat (SETTLE_EDGES) @(posedge clk);
    core_check = 1'b1;
    note("checking core outputs");
  endtask

  task automatic release_ring();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    note("ring_rst_n released");
    repeat (SETTLE_EDGES) @(posedge ring_clk);
    ring_check = 1'b1;
    note("checking ring outputs");
  endtask

  // Hold one reset low for its minimum length while the other domain runs
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    core_check = 1'b0;
    note($sformatf("rst_n low for %0d clk cycles", CORE_RESET_CYCLES));
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    release_core();
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_check = 1'b0;
    note($sformatf("ring_rst_n low for %0d ring_clk cycles", RING_RESET_CYCLES));
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    release_ring();
  endtask

  // Hold both resets from time zero, each for its minimum length
  task automatic joint_reset();
    note("both resets low from the start, every register unknown");
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        release_core();
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        release_ring();
      end
    join
  endtask

  // Select the scenario by plusarg, since Icarus compares strings unreliably
  string scenario;
  int cycles = 300;

  initial begin
    if ($test$plusargs("scenario=both"))
      scenario = "both";
    else if ($test$plusargs("scenario=core"))
      scenario = "core";
    else if ($test$plusargs("scenario=ring"))
      scenario = "ring";
    else begin
      $display("RESET-X FAIL no known scenario given");
      $finish;
    end
    void'($value$plusargs("cycles=%d", cycles));
    note($sformatf("scenario %s, %0d cycles of checking", scenario, cycles));

    joint_reset();
    if ($test$plusargs("scenario=both")) begin
      fork
        repeat (cycles) @(posedge clk);
        repeat (cycles) @(posedge ring_clk);
      join
    end else if ($test$plusargs("scenario=core")) begin
      repeat (RUN_BEFORE_RESET) @(posedge ring_clk);
      note("core reset alone, ring domain running");
      core_reset();
      repeat (cycles) @(posedge clk);
    end else begin
      repeat (RUN_BEFORE_RESET) @(posedge ring_clk);
      note("ring reset alone, core domain running");
      ring_reset();
      repeat (cycles) @(posedge ring_clk);
    end

    note($sformatf("%0d core samples, %0d ring samples, %0d unknown", core_samples, ring_samples, errors));
    if (errors == 0 && core_samples > 0 && ring_samples > 0)
      $display("RESET-X PASS %s", scenario);
    else
      $display("RESET-X FAIL %s", scenario);
    $finish;
  end

endmodule
EOF

# Compile
echo "reset-xsim: compiling"
iverilog -g2012 -s reset_xsim_tb -o "$out/sim.vvp" "$out/reset_xsim_tb.sv" "$design_netlist" -f "$out/models/models.f" \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "compilation"; }
grep -i "warning" "$out/compile.log" | head -5 || true

# Run each reset alone and both together
if [ -n "$netlist" ]; then
  limit=3600
else
  limit=600
fi
status=0
for scenario in both core ring; do
  echo "reset-xsim: $label, $scenario"
  log=$out/$scenario.log
  if ! timeout $limit vvp -n "$out/sim.vvp" +scenario=$scenario +cycles=$cycles > "$log" 2>&1; then
    echo "reset-xsim: vvp stopped or timed out after $limit s"
  fi
  grep "^reset-xsim:\|^RESET-X" "$log" | sed 's/^/  /'
  if grep -q "^RESET-X PASS $scenario\$" "$log"; then
    echo "reset-xsim: $label, $scenario passed"
  else
    echo "reset-xsim: $label, $scenario FAILED"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  fail "$label: an output was unknown after reset, see $out"
fi
echo "reset-xsim: PASS ($label)"
