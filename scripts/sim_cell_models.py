#!/usr/bin/env python3
# Simulation models of ASAP7 cells and memories

import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
STDCELL = os.path.join(KIT, "verilog", "stdcell")
MEMORIES = ["fakeram_256x128", "fakeram7_256x32"]
VT_SUFFIXES = ["R", "L", "SL"]
CLOCK_TO_OUTPUT_NS = "0.01"

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam"}


def fail(message):
    print(f"cell models: FAIL: {message}")
    sys.exit(1)


def stdcell_files():
    names = sorted(name for name in os.listdir(STDCELL)
                   if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if len(names) != 5:
        fail(f"expected five cell model files in {STDCELL}, found {len(names)}")
    return [os.path.join(STDCELL, name) for name in names]


def write_vt_copies(outdir):
    text = ""
    for path in stdcell_files():
        with open(path) as handle:
            text += handle.read() + "\n"

    # Delay every flip-flop and latch output by 10 ps. With zero delays, a flop
    # whose clock passes more buffers than its driver's would take the new value.
    text, count_qn = re.subn(r"buf \(QN, int_fwire_IQN\);", f"buf #({CLOCK_TO_OUTPUT_NS}) (QN, int_fwire_IQN);", text)
    text, count_q = re.subn(r"buf \(Q, int_fwire_IQ\);", f"buf #({CLOCK_TO_OUTPUT_NS}) (Q, int_fwire_IQ);", text)
    if count_qn == 0 or count_q == 0:
        fail("sequential output buffers not found in the kit models")

    # Close a clock gate while its latch is unknown. An unknown gated clock
    # would otherwise clock its registers as if the gate were open, and hide
    # registers that a closed gate keeps from the reset.
    text, count_gate = re.subn(r"and \(GCLK, delayed_CLK, int_fwire_IQ\);",
                               "assign GCLK = delayed_CLK & (int_fwire_IQ === 1'b1);", text)
    if count_gate == 0:
        fail("clock gate output not found in the kit models")

    # Drop the zero-delay edge paths that Icarus rejects
    text = re.sub(r"^\s*ifnone\s*\(\s*(posedge|negedge)[^;]*;\n", "", text, flags=re.M)

    files = []
    defined = set()
    for suffix in VT_SUFFIXES:
        copy = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", text)

        # Keep the primitives once only
        if suffix != "R":
            copy = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", copy, flags=re.S)
        path = os.path.join(outdir, f"asap7_cells_{suffix}.v")
        with open(path, "w") as handle:
            handle.write(copy)
        files.append(path)
        defined.update(re.findall(r"^\s*module\s+(\w+)", copy, flags=re.M))
    print(f"cell models: {len(defined)} cells in {len(VT_SUFFIXES)} threshold flavours, "
          f"{count_qn + count_q} sequential outputs delayed, {count_gate} clock gates closed while unknown")
    return files, defined


def write_memories(outdir):
    files = []
    for name in MEMORIES:
        source = os.path.join(KIT, "verilog", f"{name}.v")
        if not os.path.exists(source):
            fail(f"memory model {source} missing")
        with open(source) as handle:
            text = handle.read()

        # Replace the model's OR-ing write with a plain write
        text, count = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);",
                              "mem[addr_in] <= wd_in;", text)
        if count != 1:
            fail(f"write statement of {name} not recognised")

        # Drop the timing placeholders, whose edge path Icarus does not parse
        text, count = re.subn(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        if count != 1:
            fail(f"timing block of {name} not recognised")
        path = os.path.join(outdir, f"{name}.v")
        with open(path, "w") as handle:
            handle.write("`timescale 1ns/1ps\n" + text)
        files.append(path)
    print(f"cell models: memories {', '.join(MEMORIES)}")
    return files, set(MEMORIES)


def netlist_cells(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\w+)", text))
    used = set()
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, flags=re.S)
        if match and match.group(1) not in KEYWORDS:
            used.add(match.group(1))
    return used - modules


def physical_only(name):
    match = re.match(r".*_ASAP7_75t_(R|L|SL)$", name)
    if not match:
        return False
    lef = os.path.join(KIT, "lef", f"asap7sc7p5t_28_{match.group(1)}_1x_220121a.lef")
    with open(lef) as handle:
        macro = re.search(r"^MACRO\s+" + re.escape(name) + r"\s*$(.*?)^END\s+" + re.escape(name) + r"\s*$",
                          handle.read(), flags=re.M | re.S)
    if not macro:
        return False
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", macro.group(1), flags=re.M))
    return pins <= {"VDD", "VSS"}


def main():
    if len(sys.argv) < 2:
        fail("give an output folder and any netlists")
    outdir = sys.argv[1]
    os.makedirs(outdir, exist_ok=True)

    files, defined = write_vt_copies(outdir)
    memory_files, memories = write_memories(outdir)
    files += memory_files
    defined |= memories

    # Give physical-only cells an empty model
    extra = []
    for netlist in sys.argv[2:]:
        missing = sorted(netlist_cells(netlist) - defined)
        for name in missing:
            if not physical_only(name):
                fail(f"{name} in {netlist} has no simulation model")
            extra.append(f"module {name} ();\nendmodule\n")
            print(f"cell models: {name} is physical only, empty model")
            defined.add(name)
    if extra:
        path = os.path.join(outdir, "asap7_extra_cells.v")
        with open(path, "w") as handle:
            handle.write("`timescale 1ns/1ps\n" + "\n".join(extra))
        files.append(path)

    with open(os.path.join(outdir, "models.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Declare every model as a black box for the synthesis front end
    stubs = []
    for path in files:
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", open(path).read(), flags=re.S)
        for header, body in re.findall(r"^\s*(module\s+\w+\s*\(.*?\)\s*;)(.*?)\bendmodule\b", text, flags=re.S | re.M):
            declarations = re.findall(r"^\s*((?:parameter|input|output|inout)\b[^;]*;)", body, flags=re.M)
            declarations = [re.sub(r"\b(reg|wire|logic)\b", "", line) for line in declarations]
            stubs.append("(* blackbox *)\n" + header + "\n  " + "\n  ".join(declarations) + "\nendmodule\n")
    with open(os.path.join(outdir, "stubs.v"), "w") as handle:
        handle.write("\n".join(stubs))


if __name__ == "__main__":
    main()
