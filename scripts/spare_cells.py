# Spare cell list and check

import argparse
import collections
import re
import sys

import odb

# Contents of a group, by kind: master and count
GROUP = {
    "sdfh": ("SDFHx1_ASAP7_75t_L", 2),
    "inv": ("INVx2_ASAP7_75t_L", 2),
    "nand2": ("NAND2x1_ASAP7_75t_L", 2),
    "nor2": ("NOR2x1_ASAP7_75t_L", 2),
    "aoi21": ("AOI21x1_ASAP7_75t_L", 1),
    "aoi22": ("AOI22x1_ASAP7_75t_L", 1),
    "ao21": ("AO21x1_ASAP7_75t_L", 1),
    "oa211": ("OA211x2_ASAP7_75t_L", 1),
    "xor2": ("XOR2x1_ASAP7_75t_L", 1),
    "buf": ("BUFx4_ASAP7_75t_L", 1),
    "tielo": ("TIELOx1_ASAP7_75t_L", 1),
}


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def free_clock(net):
    # True where the net reaches the clk port through buffers alone
    for _ in range(64):
        if any(bterm.getName() == "clk" for bterm in net.getBTerms()):
            return True
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith("BUF"):
            return False
        net = source.getInst().findITerm("A").getNet()
        if net is None:
            return False
    return False


def reaches_scan_input(net):
    # True where the net reaches an SI pin or a port through buffers, as hold repair leaves a chain link
    for _ in range(32):
        if net is None:
            return False
        if net.getBTerms():
            return True
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if any(load.getMTerm().getName() == "SI" for load in loads):
            return True
        buffers = [load for load in loads if load.getInst().getMaster().getName().startswith(("BUF", "HB"))]
        if len(buffers) != 1 or len(loads) != 1:
            return False
        outputs = [iterm for iterm in buffers[0].getInst().getITerms() if iterm.isOutputSignal()]
        net = outputs[0].getNet() if outputs else None
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--groups", type=int, default=100, help="planned number of groups")
    parser.add_argument("--reach", type=float, default=15.0, help="planned reach in um, Manhattan")
    args = parser.parse_args()
    failures = []

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print(f"spare-cells: FAIL: {args.db} holds no design")
        sys.exit(1)
    micron = block.getDbUnitsPerMicron()
    print(f"spare-cells: reading {args.db}")

    # Collect the spare cells by group
    groups = collections.defaultdict(list)
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        found = re.match(r"^spare_(\d+)_([a-z0-9]+?)(?:_(\d+))?$", name)
        if not found:
            failures.append(f"{name} is not a spare cell name")
            continue
        groups[int(found.group(1))].append((found.group(2), inst))
    cells = sum(len(members) for members in groups.values())
    print(f"spare-cells: {cells} cells in {len(groups)} groups")
    if abs(len(groups) - args.groups) > 0.15 * args.groups:
        failures.append(f"{len(groups)} groups, planned about {args.groups}")

    # Check each group's contents and connections
    rows = []
    centers = []
    for group in sorted(groups):
        members = groups[group]
        counts = collections.Counter(kind for kind, _ in members)
        for kind, (master, count) in GROUP.items():
            if counts.get(kind, 0) != count:
                failures.append(f"group {group} has {counts.get(kind, 0)} {kind}, not {count}")
        tie = [inst for kind, inst in members if kind == "tielo"]
        low = None
        if tie:
            outputs = [iterm for iterm in tie[0].getITerms() if iterm.isOutputSignal()]
            low = outputs[0].getNet() if outputs else None
        xs = []
        ys = []
        for kind, inst in members:
            master = inst.getMaster().getName()
            if kind not in GROUP or master != GROUP[kind][0]:
                failures.append(f"{inst.getName()} is a {master}")
            if kind != "sdfh" and not inst.isDoNotTouch():
                failures.append(f"{inst.getName()} is not dont_touch")
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                if iterm.isOutputSignal():
                    if kind == "tielo":
                        continue
                    if kind == "sdfh":
                        if not reaches_scan_input(net):
                            failures.append(f"{inst.getName()}/{pin} is no scan link")
                    elif net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                        failures.append(f"{inst.getName()}/{pin} drives {net.getName()}")
                elif iterm.isInputSignal():
                    if kind == "sdfh" and pin == "CLK":
                        if net is None or not free_clock(net):
                            failures.append(f"{inst.getName()}/CLK is not on the ungated tree of clk")
                    elif kind == "sdfh" and pin in ("SE", "SI"):
                        if net is None:
                            failures.append(f"{inst.getName()}/{pin} is open")
                    elif net is None or low is None or net.getName() != low.getName():
                        failures.append(f"{inst.getName()}/{pin} is not on its group's tie")
            box = inst.getBBox()
            x = box.xMin() / micron
            y = box.yMin() / micron
            xs.append((box.xMin() + box.xMax()) / 2 / micron)
            ys.append((box.yMin() + box.yMax()) / 2 / micron)
            rows.append((group, inst.getName(), kind, master, x, y, inst.getOrient()))
        centers.append((sum(xs) / len(xs), sum(ys) / len(ys)))

    # Measure the reach over the standard-cell rows, Manhattan distance to the nearest group's center
    distances = []
    for row in block.getRows():
        box = row.getBBox()
        if (box.yMin() // row.getSite().getHeight()) % 4:
            continue
        y = (box.yMin() + box.yMax()) / 2 / micron
        x = box.xMin() / micron + 0.5
        while x < box.xMax() / micron:
            distances.append(min(abs(x - cx) + abs(y - cy) for cx, cy in centers) if centers else 1e9)
            x += 2.0
    if distances:
        within = 100.0 * sum(1 for d in distances if d <= args.reach) / len(distances)
        distances.sort()
        print(f"spare-cells: {len(distances)} points of the rows, {within:.1f}% within {args.reach:g} um of a group, "
              f"99th percentile {distances[int(0.99 * len(distances))]:.1f} um, farthest {distances[-1]:.1f} um")
    else:
        failures.append("no standard-cell rows")

    # Write the list
    with open(args.out, "w") as handle:
        handle.write("# Spare cells of the layout, written by scripts/spare_cells.py; place in um, lower left\n")
        handle.write("group,cell,kind,master,x_um,y_um,orient\n")
        for group, name, kind, master, x, y, orient in rows:
            handle.write(f"{group},{name},{kind},{master},{x:.3f},{y:.3f},{orient}\n")
    print(f"spare-cells: {len(rows)} cells written to {args.out}")

    for failure in failures[:200]:
        print(f"spare-cells: FAIL: {failure}")
    if failures:
        print(f"spare-cells: FAIL: {len(failures)} failures")
        sys.exit(1)
    print("spare-cells: PASS")


main()
