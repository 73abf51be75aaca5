# Timing model against flat port timing

import argparse
import re
import sys
from bisect import bisect_left
from pathlib import Path

failures = []


def step(message):
    print(f"compare_liberty: {message}", flush=True)


def fail(message):
    failures.append(message)
    print(f"compare_liberty: FAIL {message}", flush=True)


def values(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", text)]


def interpolate(axis, table, load):
    """Linear in load, extrapolated from the end segments as a timer does."""
    if len(axis) == 1:
        return table[0]
    index = min(max(bisect_left(axis, load), 1), len(axis) - 1)
    x0, x1 = axis[index - 1], axis[index]
    y0, y1 = table[index - 1], table[index]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def read_model(path, load):
    """{(port, check, clock): ps} of the model's setup, hold and clock-to-output arcs."""
    text = Path(path).read_text()
    found = {}
    pins = list(re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text))
    if not pins:
        raise ValueError(f"{path} has no pins")
    for number, match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[match.end():end]
        capacitance = re.search(r"^\s*capacitance\s*:\s*([0-9.]+)", body, re.M)
        for group in re.split(r"\btiming\(\)\s*\{", body)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            clock = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            if not kind or not clock:
                continue
            kind = kind[1]
            if kind in ("setup_rising", "hold_rising"):
                numbers = [values(item)[0] for item in re.findall(r"_constraint\(scalar\)\s*\{\s*values\(([^)]*)\)", group)]
                check = kind.split("_")[0]
            elif kind == "rising_edge":
                # The timer adds the output pin's own capacitance, the block's net, to the outside load.
                total = load + (float(capacitance[1]) if capacitance else 0.0)
                numbers = []
                for table in re.finditer(r"cell_(?:rise|fall)\(\w+\)\s*\{\s*index_1\(([^)]*)\);\s*values\(([^)]*)\)", group):
                    numbers.append(interpolate(values(table[1]), values(table[2]), total))
                check = "output"
            else:
                continue
            if not numbers:
                raise ValueError(f"{path}: no values in the {kind} arc of {match[1]}")
            key = (match[1], check, clock[1])
            found[key] = max(found.get(key, -1e30), max(numbers))
    return found


def read_flat(path):
    """{(port, check, clock): ps}, the worst over paths; exceptions and unconstrained ports left out."""
    found = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# port"):
        raise ValueError(f"{path} is not a port timing table")
    for line in lines[1:]:
        port, check, clock, value, _, _ = line.split("\t")
        if value in ("exception", "unconstrained"):
            continue
        key = (port, check, clock)
        # The earliest output delay is the least over the port's paths, every other figure the greatest.
        if check == "output_min":
            found[key] = min(found.get(key, 1e30), float(value))
        else:
            found[key] = max(found.get(key, -1e30), float(value))
    return found


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "MODEL", "NOMINAL", "SIGNOFF"))
    parser.add_argument("--load", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--percent", type=float, required=True, help="of the flat figure, where that is larger")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    for corner, model_file, nominal_file, signoff_file in args.corner:
        step(f"corner {corner}: reading {model_file}")
        try:
            model = read_model(model_file, args.load)
            nominal = read_flat(nominal_file)
            signoff = read_flat(signoff_file)
        except (OSError, ValueError) as error:
            fail(f"corner {corner}: {error}")
            continue

        # Every constrained port path needs its arc, and no arc may lack a path
        flat_keys = {(port, "output" if check.startswith("output") else check, clock) for port, check, clock in nominal}
        for port, check, clock in sorted(flat_keys - set(model)):
            fail(f"corner {corner}: {port} has no {check} arc to {clock} in the model")
        for port, check, clock in sorted(set(model) - flat_keys):
            fail(f"corner {corner}: the model's {check} arc of {port} to {clock} has no flat path")

        compared = 0
        for (port, check, clock), flat in sorted(nominal.items()):
            label = "output" if check.startswith("output") else check
            if (port, label, clock) not in model:
                continue
            value = model[(port, label, clock)]
            against = signoff.get((port, check, clock))
            rows.append((corner, group_of(port), check, clock, port, value, flat, against))

            # The model has one delay per output arc, the latest, so its early output delay is only reported.
            if check == "output_min":
                continue
            compared += 1
            if abs(value - flat) > max(args.tolerance, abs(flat) * args.percent / 100):
                fail(f"corner {corner}: {port} {check} to {clock}: model {value:.2f} ps, flat {flat:.2f} ps")
        step(f"corner {corner}: {compared} arcs compared")

    # Write the worst difference of each port group
    worst = {}
    for corner, group, check, clock, port, value, flat, against in rows:
        key = (corner, group, check, clock)
        entry = worst.setdefault(key, {"ports": 0, "model": None, "signoff": None})
        entry["ports"] += 1
        difference = value - flat
        if entry["model"] is None or abs(difference) > abs(entry["model"][0]):
            entry["model"] = (difference, port)
        if against is not None:
            difference = value - against
            if entry["signoff"] is None or abs(difference) > abs(entry["signoff"][0]):
                entry["signoff"] = (difference, port)
    lines = [
        "Timing model against flat timing of the same ports (ps, model minus flat, worst of each group)",
        f"Same conditions: no driver, derate or uncertainty, {args.load:g} fF on outputs, clocks propagated.",
        f"Tolerance {args.tolerance:g} ps or {args.percent:g}% of the flat figure, whichever is larger.",
        "Sign-off: flat timing under the functional constraints, with their driver, load, derates and uncertainty.",
        "Setup and hold are the latest and earliest allowed port arrival from the clock edge at its port.",
        "The model has one delay per output arc, the latest, so output_min shows how much later it is than",
        "the earliest flat output delay.",
        "",
        f"{'corner':<7} {'ports':<14} {'check':<11} {'clock':<9} {'count':>5} {'same':>8} {'port':<18} {'sign-off':>9} {'port':<18}",
    ]
    for (corner, group, check, clock), entry in sorted(worst.items(), key=lambda item: (
            [name for name, *_ in args.corner].index(item[0][0]), item[0][1], item[0][2], item[0][3])):
        same, same_port = entry["model"]
        signoff, signoff_port = entry["signoff"] if entry["signoff"] else (None, "-")
        signoff_text = f"{signoff:9.2f}" if signoff is not None else f"{'-':>9}"
        lines.append(f"{corner:<7} {group:<14} {check:<11} {clock:<9} {entry['ports']:>5} {same:8.2f} {same_port:<18} "
                     f"{signoff_text} {signoff_port:<18}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    step(f"table written to {args.out}")


main()
if failures:
    print(f"compare_liberty: {len(failures)} failures", flush=True)
    sys.exit(1)
print("compare_liberty: passed", flush=True)
