# Stand-alone constraints check

import argparse
import re
import sys
from pathlib import Path

# Commands that a stand-alone copy may hold: none of them reads a file
ALLOWED = {
    "current_design", "create_clock", "create_generated_clock", "group_path",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_clock_groups", "set_clock_sense", "set_sense", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_logic_zero", "set_logic_one", "set_disable_timing", "set_driving_cell", "set_input_transition",
    "set_load", "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_operating_conditions", "set_wire_load_mode", "set_units", "set_max_time_borrow",
    "set_clock_gating_check", "set_ideal_network", "set_ideal_latency", "set_ideal_transition",
}

failures = []


def step(message):
    print(f"check_sdc: {message}", flush=True)


def fail(message):
    failures.append(message)
    print(f"check_sdc: FAIL {message}", flush=True)


def commands(text):
    """Each command with its continuation lines joined, comments left out."""
    joined = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(joined.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def read_ports(path):
    """{(port, check, clock): worst slack in ps, or 'unconstrained'}"""
    found = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# port"):
        raise ValueError(f"{path} is not a port timing table")
    for line in lines[1:]:
        port, check, clock, value, slack, _ = line.split("\t")
        key = (port, check, clock)
        if value == "unconstrained":
            found.setdefault(key, value)
            continue
        previous = found.get(key)
        found[key] = float(slack) if not isinstance(previous, float) else min(previous, float(slack))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "REFERENCE", "HANDOFF"))
    parser.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()

    # Only plain constraint commands, with numbers and design objects
    step(f"reading {args.sdc}")
    text = Path(args.sdc).read_text()
    count = 0
    for number, line in commands(text):
        count += 1
        name = line.split()[0]
        if name not in ALLOWED:
            fail(f"line {number}: {name} is not a plain constraint command")

        # Object names in braces are literal, and may hold $, / and brackets
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if re.search(r"\$|\[\s*(?!get_|all_|list\b)[A-Za-z_]", bare):
            fail(f"line {number}: a variable or command other than an object query: {line[:80]}")
        if re.search(r"(^|[\s\"])(/|\.\.?/|~)|\.(sdc|tcl|lib|v|spef|odb)\b", bare):
            fail(f"line {number}: names a file: {line[:80]}")
    if count == 0:
        fail(f"{args.sdc} holds no command")
    step(f"{count} commands read")

    # The port slacks that the copy gives equal those of the mode's own constraints
    for corner, reference_file, handoff_file in args.corner:
        try:
            reference = read_ports(reference_file)
            handoff = read_ports(handoff_file)
        except (OSError, ValueError) as error:
            fail(f"corner {corner}: {error}")
            continue
        worst = (0.0, "-")
        for key in sorted(set(reference) | set(handoff)):
            port, check, clock = key
            if key not in handoff or key not in reference:
                fail(f"corner {corner}: {port} {check} to {clock} is timed under one set of constraints only")
                continue
            ours, theirs = handoff[key], reference[key]
            if isinstance(ours, str) or isinstance(theirs, str):
                if ours != theirs:
                    fail(f"corner {corner}: {port} {check} to {clock}: {ours} here, {theirs} in the mode's constraints")
                continue
            difference = ours - theirs
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {check}")
            if abs(difference) > args.tolerance:
                fail(f"corner {corner}: {port} {check} to {clock}: {ours:.2f} ps here, {theirs:.2f} ps in the mode's constraints")
        step(f"corner {corner}: {len(reference)} port slacks, worst difference {worst[0]:.2f} ps ({worst[1]})")


main()
if failures:
    print(f"check_sdc: {len(failures)} failures", flush=True)
    sys.exit(1)
print("check_sdc: passed", flush=True)
