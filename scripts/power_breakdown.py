#!/usr/bin/env python3
"""Power breakdown by unit and by cell class"""

import argparse
import collections
import json
import re
import sys


CELL_LINE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}


def fail(message):
    print(f"power_breakdown: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path, top):
    cells = {}
    in_top = False
    in_header = False
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = line.split()[1].rstrip("(") == top
                in_header = not line.rstrip().endswith(";")
                continue
            if not in_top:
                continue
            if in_header:
                in_header = not line.rstrip().endswith(";")
                continue
            if line.startswith("endmodule"):
                break
            stripped = line.strip()
            if not statement:
                if not stripped or stripped.split()[0] in ("input", "output", "wire", "inout", "assign"):
                    continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = CELL_LINE.match(statement)
            statement = ""
            if not match:
                fail(f"unparsed statement in {path}")
            master, name, body = match.groups()
            name = name.lstrip("\\")
            pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
            cells[name] = (master, pins)
    if not cells:
        fail(f"no instances of {top} in {path}")
    return cells


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] == "estimator" and len(parts) > 2:
        if parts[1].startswith("lane["):
            return "estimator." + re.sub(r"\[\d+\]", "[*]", parts[1]) + "." + parts[2]
        return "estimator." + parts[1]
    if parts[0] == "equalizer" and len(parts) > 2:
        return "equalizer." + parts[1]
    return parts[0]


def cell_class(name, master):
    if master.startswith(("FILLER", "TAPCELL", "DECAP")) or name.startswith(("FILLER", "TAP_", "PHY_EDGE")):
        return "physical"
    if master.startswith("fakeram"):
        return "memory"
    if master.startswith("ICG"):
        return "clock gate"
    if name.startswith(("clkbuf", "clkload", "delaybuf", "clock_split", "memory_clock_")):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith("spare_"):
        return "spare cell"
    if name.startswith(("scan_lockup", "scan_in_buffer", "scan_out_buffer")):
        return "scan-only"
    if name.startswith("revision_"):
        return "revision cell"
    if master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--top", default="jayapura_eq")
    parser.add_argument("--json", help="write the tables here too")
    args = parser.parse_args()

    print(f"power_breakdown: reading {args.netlist}")
    cells = read_netlist(args.netlist, args.top)

    # drivers and loads of each net
    loads = collections.defaultdict(list)
    driver_of = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or master.startswith("fakeram") and pin.startswith("rd_out"):
                driver_of.setdefault(net, name)
            else:
                loads[net].append(name)

    # attribute each cell to a unit: its own name, its output net, else the unit of its loads
    unit = {}
    for name, (master, pins) in cells.items():
        found = unit_of(name)
        if found is None:
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    found = unit_of(net)
                    if found:
                        break
        if found:
            unit[name] = found
    for _ in range(40):
        changed = False
        for name, (master, pins) in cells.items():
            if name in unit:
                continue
            votes = collections.Counter()
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    for load in loads.get(net, []):
                        if load in unit:
                            votes[unit[load]] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break

    print(f"power_breakdown: reading {args.instances}")
    by_class = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    by_group = collections.defaultdict(lambda: [0.0, 0])
    rows = 0
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("unexpected header in instances.tsv")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in instances.tsv: {line.strip()}")
            name, master = fields[0], fields[1]
            internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
            klass = cell_class(name, master)
            where = unit.get(name, "unattributed") if klass in ("register", "logic") else f"({klass})"
            for table_row in (by_class[klass], by_unit[where]):
                table_row[0] += internal
                table_row[1] += switching
                table_row[2] += leakage
                table_row[3] += 1
            if klass == "register":
                group = re.sub(r"\[\d+\]", "[*]", name.split("$")[0])
                group = re.sub(r"_copy\d+", "", group)
                by_group[group][0] += internal + switching + leakage
                by_group[group][1] += 1
            rows += 1
    if rows == 0:
        fail("instances.tsv is empty")

    with open(args.report) as handle:
        figures = json.load(handle)["figures"]
    for key in ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if key not in figures:
            fail(f"report.json has no figure {key}")

    def show(title, table, total_key=None):
        print(f"\n{title}")
        print(f"{'':40s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s} {'cells':>7s}")
        for key, (internal, switching, leakage, count) in sorted(table.items(), key=lambda item: -sum(item[1][:3])):
            print(f"{key:40s} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {internal + switching + leakage:9.3f} {count:7d}")

    print("\nsign-off figures (mW)")
    for key in ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        print(f"  {key:28s} {figures[key]:9.3f}")
    standard = figures["power_mw"] - figures["macro_power_mw"]
    print(f"  {'standard cells':28s} {standard:9.3f}")
    show("by cell class (instances.tsv, mW)", by_class)
    show("by unit, registers and logic only; other classes apart (instances.tsv, mW)", by_unit)
    print("\nlargest register groups (mW, flip-flops)")
    for group, (power, count) in sorted(by_group.items(), key=lambda item: -item[1][0])[:40]:
        print(f"  {group:60s} {power:8.3f} {count:6d}")

    unattributed = by_unit.get("unattributed", [0, 0, 0, 0])
    print(f"\npower_breakdown: {rows} instances, {unattributed[3]} unattributed")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"figures": figures, "standard_cells_mw": standard,
                       "class": by_class, "unit": by_unit,
                       "groups": {key: value for key, value in by_group.items()}}, handle, indent=1)


if __name__ == "__main__":
    main()
