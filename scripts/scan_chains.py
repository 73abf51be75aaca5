#!/usr/bin/env python3
# Scan chain tracing and shift testbench

import argparse
import json
import os
import re
import sys

CLOCKS = ["clk", "ring_clk"]
HELD_HIGH = ["scan_en", "test_mode", "rst_n", "ring_rst_n"]
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
MARKER_BITS = 12
PERIOD_NS = 10


def fail(message):
    print(f"scan chains: FAIL: {message}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_ports(models_list):
    directions = {}
    for path in open(models_list).read().split():
        text = open(path).read()
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)\bendmodule\b", text, flags=re.S | re.M):
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output|inout)\b([^;]*);", body, flags=re.M):
                names = re.sub(r"\b(reg|wire|logic)\b", "", names)
                names = re.sub(r"\[[^\]]*\]", "", names)
                for pin in names.split(","):
                    if pin.strip():
                        pins[pin.strip()] = direction
            directions[name] = pins
    return directions


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        fail(f"{path} must hold exactly one (flat) module, found {len(modules)}")
    top, _, body = modules[0]

    ports = {}
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, flags=re.S)
        if declaration:
            direction, _, high, low, names = declaration.groups()
            for name in names.split(","):
                name = clean(name)
                if high is None:
                    ports[name] = (direction, None)
                else:
                    ports[name] = (direction, (int(high), int(low)))
            continue
        if re.match(r"(wire|reg|supply0|supply1|tri)\b", statement):
            continue
        assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, flags=re.S)
        if assign:
            assigns.append((clean(assign.group(1)), clean(assign.group(2))))
            continue
        instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not instance:
            fail(f"cannot parse statement: {statement[:120]}")
        cell, name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, flags=re.S):
            if net:
                pins[pin] = clean(net)
        instances.append((cell, clean(name), pins))
    return top, ports, instances, assigns


def is_scan_flop(cell):
    return re.match(r"SDF", cell) is not None


def is_flop(cell):
    return re.match(r"(SDF|DFF|ASYNC)", cell) is not None


def is_latch(cell):
    return re.match(r"(DHL|DLL)", cell) is not None


def is_buffer(cell):
    return re.match(r"(BUF|HB\d)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def trace(netlist, models_list, chain_count):
    directions = read_ports(models_list)
    top, ports, instances, assigns = parse_netlist(netlist)
    print(f"scan chains: {netlist}: module {top}, {len(instances)} instances")

    # Index the loads of every net
    loads = {}
    for cell, name, pins in instances:
        if cell not in directions:
            fail(f"no model for cell {cell} ({name})")
        for pin, net in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                fail(f"cell {cell} has no pin {pin}")
            if direction == "input":
                loads.setdefault(net, []).append((cell, name, pin, pins))
    alias = {}
    for left, right in assigns:
        alias.setdefault(right, []).append(left)

    def successors(net):
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            current, inversions, lockups = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            match = re.match(rf"{SCAN_OUT}\[(\d+)\]$", current)
            if match:
                found.append(("out", int(match.group(1)), inversions, lockups))
            for other in alias.get(current, []):
                stack.append((other, inversions, lockups))
            for cell, name, pin, pins in loads.get(current, []):
                if is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", name, inversions, lockups))
                elif is_latch(cell) and pin == "D" and "Q" in pins:
                    stack.append((pins["Q"], inversions, lockups + 1))
                elif is_buffer(cell) and "Y" in pins:
                    stack.append((pins["Y"], inversions, lockups))
                elif is_inverter(cell) and "Y" in pins:
                    stack.append((pins["Y"], inversions + 1, lockups))
        return found

    flops = {name: pins for cell, name, pins in instances if is_flop(cell)}
    scan_flops = {name: pins for cell, name, pins in instances if is_scan_flop(cell)}
    if SCAN_IN not in ports or SCAN_OUT not in ports:
        fail(f"ports {SCAN_IN} and {SCAN_OUT} not found")

    chains = []
    on_chain = set()
    for index in range(chain_count):
        start = f"{SCAN_IN}[{index}]"
        members = []
        inversions = 0
        lockups = 0
        net = start
        while True:
            found = successors(net)
            if len(found) != 1:
                described = ", ".join(str(item[1]) for item in found) or "nothing"
                fail(f"chain {index}: after {len(members)} flops, {net} reaches {described}")
            kind, target, step_inversions, step_lockups = found[0]
            inversions += step_inversions
            lockups += step_lockups
            if kind == "out":
                end = target
                break
            if target in on_chain:
                fail(f"chain {index}: flop {target} is already on a chain")
            on_chain.add(target)
            members.append(target)
            # Count the inversion of the scan flop's only output, QN
            inversions += 1
            net = scan_flops[target].get("QN")
            if net is None:
                fail(f"chain {index}: flop {target} has no QN connection")
        if end != index:
            fail(f"chain {index}: {start} arrives at {SCAN_OUT}[{end}]")
        chains.append({"index": index, "length": len(members), "inversions": inversions,
                       "inverted": inversions % 2, "lockups": lockups,
                       "first": members[0] if members else None,
                       "last": members[-1] if members else None})
        print(f"scan chains: chain {index:2d}: {len(members)} flops, {lockups} lockup latches, "
              f"{'inverting' if inversions % 2 else 'non-inverting'}")

    off_chain = sorted(set(flops) - on_chain)
    lengths = [chain["length"] for chain in chains]
    print(f"scan chains: {len(chains)} chains, {sum(lengths)} flops on chains, "
          f"lengths {min(lengths)} to {max(lengths)}, {len(off_chain)} flops off every chain")
    for name in off_chain[:10]:
        print(f"scan chains: off chain: {name}")
    return top, ports, chains, off_chain


def write_bench(path, top, ports, chains):
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + MARKER_BITS + 4
    inverted = "".join(str(chain["inverted"]) for chain in reversed(chains))

    declarations = ["  logic shift_clk = 1'b0;"]
    connections = []
    for name, (direction, bits) in ports.items():
        width = "" if bits is None else f"[{bits[0]}:{bits[1]}] "
        if direction != "input":
            declarations.append(f"  wire {width}{name};")
        elif name in CLOCKS:
            declarations.append(f"  wire {name} = shift_clk;")
        elif name in HELD_HIGH:
            declarations.append(f"  logic {width}{name} = 1'b1;")
        else:
            declarations.append(f"  logic {width}{name} = '0;")
        connections.append(f"    .{name} ({name})")
    length_cases = [f"      {chain['index']}: return {chain['length']};" for chain in chains]

    text = f"""`timescale 1ns/1ps
module scan_shift_tb;

{chr(10).join(declarations)}

  {top} dut (
{("," + chr(10)).join(connections)}
  );

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int MARKER = {MARKER_BITS};
  localparam logic [CHAINS-1:0] INVERTED = {count}'b{inverted};

  // Drive every clock port with the 10 ns shift clock
  always #{PERIOD_NS / 2} shift_clk = ~shift_clk;

  function automatic int chain_length(input int chain);
    case (chain)
{chr(10).join(length_cases)}
      default: return 0;
    endcase
  endfunction

  // Send a marker with the chain number, then alternating bits
  function automatic logic pattern(input int chain, input int bit_index);
    logic [MARKER-1:0] marker;
    marker = {{4'b1110, chain[3:0], 4'b0011}};
    if (bit_index < MARKER)
      return marker[MARKER - 1 - bit_index];
    return bit_index[0];
  endfunction

  int errors [CHAINS];
  int checked [CHAINS];
  int failures = 0;
  int length;
  logic expected;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end
    $display("scan-sim: shifting %0d cycles through %0d chains", CYCLES, CHAINS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin

      // Drive in the low phase and sample just before the rising edge
      for (int chain = 0; chain < CHAINS; chain++)
        {SCAN_IN}[chain] = pattern(chain, cycle);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = chain_length(chain);
        if (cycle >= length && cycle < 2 * length + MARKER) begin
          expected = pattern(chain, cycle - length) ^ INVERTED[chain];
          checked[chain]++;
          if ({SCAN_OUT}[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("scan-sim: chain %0d cycle %0d: {SCAN_OUT} %b, expected %b", chain, cycle, {SCAN_OUT}[chain], expected);
          end
        end
      end
      #6;
      if (cycle % 200 == 199)
        $display("scan-sim: %0d cycles shifted", cycle + 1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-sim: chain %0d: length %0d, %0d bits checked, %0d wrong", chain, chain_length(chain), checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != MARKER + chain_length(chain))
        failures++;
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", failures);
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models")
    parser.add_argument("outdir")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    top, ports, chains, off_chain = trace(args.netlist, args.models, args.chains)
    with open(os.path.join(args.outdir, "chains.json"), "w") as handle:
        json.dump({"chains": chains, "off_chain": off_chain}, handle, indent=1)
    write_bench(os.path.join(args.outdir, "scan_shift_tb.sv"), top, ports, chains)
    if off_chain:
        fail(f"{len(off_chain)} flip-flops are on no chain")


if __name__ == "__main__":
    main()
