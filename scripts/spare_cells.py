# Spare cell list and check

import argparse
import collections
import csv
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

BINDING_FIELDS = ["kind", "gate", "master", "instance", "group", "connections"]


def read_binding(path):
    # Raise ValueError with the line at fault, so that a list that cannot be read fails the check
    rows = []
    with open(path) as handle:
        lines = [(number, line) for number, line in enumerate(handle, 1)
                 if line.strip() and not line.startswith("#")]
    if not lines:
        raise ValueError("no header")
    header = next(csv.reader([lines[0][1]]))
    if header != BINDING_FIELDS:
        raise ValueError(f"line {lines[0][0]}: header {','.join(header)}, not {','.join(BINDING_FIELDS)}")
    for number, line in lines[1:]:
        fields = next(csv.reader([line]))
        if len(fields) != len(BINDING_FIELDS):
            raise ValueError(f"line {number}: {len(fields)} fields, not {len(BINDING_FIELDS)}")
        row = dict(zip(BINDING_FIELDS, (field.strip() for field in fields)))
        if row["kind"] not in ("spare", "move", "revision"):
            raise ValueError(f"line {number}: kind {row['kind']!r}")
        if not row["instance"] or not row["master"]:
            raise ValueError(f"line {number}: no instance or master")
        if row["kind"] == "spare" and not row["group"].isdigit():
            raise ValueError(f"line {number}: group {row['group']!r} of a spare row")
        pairs = row["connections"].split()
        if not pairs or any("=" not in pair or pair.startswith("=") or pair.endswith("=") for pair in pairs):
            raise ValueError(f"line {number}: connections {row['connections']!r} are not PIN=NET")
        row["pins"] = dict(pair.split("=", 1) for pair in pairs)
        if len(row["pins"]) != len(pairs):
            raise ValueError(f"line {number}: a pin is listed twice")
        row["line"] = number
        rows.append(row)
    return rows


def wire_shapes(wire):
    # Yield (layer, box) for every segment, via layer and patch of a routed wire
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    layer = None
    width = 0
    last = None
    last_extension = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        index = decoder.getJunctionId()
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE,
                      odb.dbWireDecoder.JUNCTION):
            layer = decoder.getLayer()
            width = layer.getWidth()
            last = points.get(decoder.getJunctionValue()) if opcode == odb.dbWireDecoder.JUNCTION else None
            last_extension = None
        elif opcode == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                extension = None
            else:
                x, y, extension = decoder.getPoint_ext()
            points[index] = (x, y)
            if last is not None:
                half = width // 2
                start = (last, half if last_extension is None else last_extension)
                end = ((x, y), half if extension is None else extension)
                if (end[0][0], end[0][1]) < (start[0][0], start[0][1]):
                    start, end = end, start
                (x0, y0), e0 = start
                (x1, y1), e1 = end
                if y0 == y1:
                    yield layer, (x0 - e0, y0 - half, x1 + e1, y0 + half)
                else:
                    yield layer, (x0 - half, y0 - e0, x0 + half, y1 + e1)
            last = (x, y)
            last_extension = extension
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            x, y = last
            points[index] = last
            for box in via.getBoxes():
                yield box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom
            width = layer.getWidth()
            last_extension = None
        elif opcode == odb.dbWireDecoder.RECT:
            # The Python binding cannot return a patch's offsets, so read them from the wire's data
            x, y = last
            dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
            yield layer, (x + dx1, y + dy1, x + dx2, y + dy2)


def covered_pins(block, cells):
    # Map (cell, pin) to the other nets routed over the pin on its own layer and on the layer above
    tech = block.getDb().getTech()
    grid = 2 * block.getDbUnitsPerMicron()
    buckets = collections.defaultdict(list)
    found = {}
    for inst in cells:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            key = (inst.getName(), iterm.getMTerm().getName())
            found[key] = {"covered": set(), "overlaid": set()}
            own = iterm.getNet().getName() if iterm.getNet() else None
            for layer, rect in iterm.getGeometries():
                if layer.getType() != "ROUTING":
                    continue
                box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                above = tech.findRoutingLayer(layer.getRoutingLevel() + 1)
                targets = [(layer.getName(), "covered")]
                if above is not None:
                    targets.append((above.getName(), "overlaid"))
                for target, relation in targets:
                    for gx in range(box[0] // grid, box[2] // grid + 1):
                        for gy in range(box[1] // grid, box[3] // grid + 1):
                            buckets[(target, gx, gy)].append((box, key, own, relation))
    layers = {target for target, _, _ in buckets}

    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        name = net.getName()
        for layer, box in wire_shapes(wire):
            layer_name = layer.getName()
            if layer_name not in layers:
                continue
            for gx in range(box[0] // grid, box[2] // grid + 1):
                for gy in range(box[1] // grid, box[3] // grid + 1):
                    for pin_box, key, own, relation in buckets.get((layer_name, gx, gy), ()):
                        if name == own:
                            continue
                        if min(box[2], pin_box[2]) > max(box[0], pin_box[0]) and \
                                min(box[3], pin_box[3]) > max(box[1], pin_box[1]):
                            found[key][relation].add(name)
    return found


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


def through_buffers(net):
    # The net behind a chain of buffers, and the driver that ends it
    for _ in range(64):
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith("BUF"):
            return net, source
        net = source.getInst().findITerm("A").getNet()
        if net is None:
            return None, None
    return None, None


def spare_gate_of(net):
    # The spare clock gate whose output reaches the net through buffers alone
    net, source = through_buffers(net)
    if source is None or not re.match(r"^spare_gate_\d+$", source.getInst().getName()):
        return None
    if source.getMTerm().getName() != "GCLK":
        return None
    return source.getInst()


def reaches_scan_input(net, shared=False, depth=32):
    # True where the net reaches an SI pin or a port through buffers and lockup latches, as hold repair
    # and the stitch leave a chain link. A used flip-flop's output also carries the patch's loads (shared),
    # so every buffer is followed there.
    if net is None or depth == 0:
        return False
    if net.getBTerms():
        return True
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if any(load.getMTerm().getName() == "SI" for load in loads):
        return True
    if not shared and len(loads) != 1:
        return False
    for load in loads:
        lockup = load.getInst().getName().startswith("scan_lockup_") and load.getMTerm().getName() == "D"
        if lockup or load.getInst().getMaster().getName().startswith(("BUF", "HB")):
            outputs = [iterm for iterm in load.getInst().getITerms() if iterm.isOutputSignal()]
            if outputs and reaches_scan_input(outputs[0].getNet(), shared, depth - 1):
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--binding", help="binding list of a metal-only change")
    parser.add_argument("--groups", type=int, default=100, help="planned number of groups")
    parser.add_argument("--reach", type=float, default=15.0, help="planned reach in um, Manhattan")
    parser.add_argument("--region", type=float, default=70.0,
                        help="largest span in um of the flip-flops behind one spare clock gate")
    args = parser.parse_args()
    failures = []

    # Read the binding list
    binding = []
    if args.binding:
        try:
            binding = read_binding(args.binding)
        except (OSError, ValueError, csv.Error) as error:
            print(f"spare-cells: FAIL: binding list {args.binding} cannot be read: {error}")
            sys.exit(1)
        kinds = collections.Counter(row["kind"] for row in binding)
        print(f"spare-cells: binding list {args.binding}: {kinds['spare']} spare, {kinds['move']} move and "
              f"{kinds['revision']} revision rows")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print(f"spare-cells: FAIL: {args.db} holds no design")
        sys.exit(1)
    micron = block.getDbUnitsPerMicron()
    print(f"spare-cells: reading {args.db}")

    # Collect the spare cells by group, and the spare clock gates with their ties
    groups = collections.defaultdict(list)
    gates = {}
    gate_ties = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        found = re.match(r"^spare_gate_(\d+)(_tiehi|_tielo|_enable)?$", name)
        if found:
            parts = gate_ties.setdefault(int(found.group(1)), {})
            if found.group(2):
                parts[found.group(2)[1:]] = inst
            else:
                gates[int(found.group(1))] = inst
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

    # Check every row's instance and master, and the pins of move rows
    used = {}
    for row in binding:
        where = f"binding line {row['line']}"
        inst = block.findInst(row["instance"])
        if inst is None:
            failures.append(f"{where}: no instance {row['instance']}")
            continue
        master = inst.getMaster().getName()
        if master != row["master"]:
            failures.append(f"{where}: {row['instance']} is a {master}, the binding gives {row['master']}")
        if row["kind"] == "spare":
            found = re.match(r"^spare_(\d+)_", row["instance"])
            if not found:
                failures.append(f"{where}: {row['instance']} is no spare cell")
                continue
            if int(found.group(1)) != int(row["group"]):
                failures.append(f"{where}: {row['instance']} is in group {int(found.group(1))}, "
                                f"the binding gives {row['group']}")
            if row["instance"] in used:
                failures.append(f"{where}: {row['instance']} is bound twice")
            used[row["instance"]] = row
        elif row["kind"] == "move":
            for pin, net_name in row["pins"].items():
                iterm = inst.findITerm(pin)
                net = iterm.getNet() if iterm else None
                if iterm is None:
                    failures.append(f"{where}: {row['instance']} has no pin {pin}")
                elif net is None or net.getName() != net_name:
                    failures.append(f"{row['instance']}/{pin} is on {net.getName() if net else 'no net'}, "
                                    f"the binding gives {net_name}")

    # Check each group's contents and connections
    rows = []
    centers = []
    gate_flops = collections.defaultdict(list)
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
            bound = used.get(inst.getName())
            listed = bound["pins"] if bound else {}
            if kind not in GROUP or master != GROUP[kind][0]:
                failures.append(f"{inst.getName()} is a {master}")
            if kind != "sdfh" and not bound and not inst.isDoNotTouch():
                failures.append(f"{inst.getName()} is not dont_touch")
            for pin in listed:
                if inst.findITerm(pin) is None:
                    failures.append(f"{inst.getName()} has no pin {pin}, binding line {bound['line']}")
                elif kind == "sdfh" and pin in ("CLK", "SE", "SI"):
                    failures.append(f"binding line {bound['line']} moves {inst.getName()}/{pin}, "
                                    f"but a used flip-flop keeps its CLK, SE and SI")
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()

                # Bound pins carry exactly the listed nets
                if pin in listed and not (kind == "sdfh" and pin in ("CLK", "SE", "SI")):
                    if net is None or net.getName() != listed[pin]:
                        failures.append(f"{inst.getName()}/{pin} is on {net.getName() if net else 'no net'}, "
                                        f"the binding gives {listed[pin]}")
                    if kind == "sdfh" and pin == "QN" and not reaches_scan_input(net, shared=True):
                        failures.append(f"{inst.getName()}/QN is no scan link")
                    continue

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
                        gate = spare_gate_of(net) if net is not None else None
                        if gate is None:
                            failures.append(f"{inst.getName()}/CLK is not behind a spare clock gate")
                        else:
                            gate_flops[gate.getName()].append(inst)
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
            rows.append([group, inst.getName(), kind, master, f"{x:.3f}", f"{y:.3f}", inst.getOrient(),
                         bound["gate"] if bound else "", bound["connections"] if bound else ""])
        centers.append((sum(xs) / len(xs), sum(ys) / len(ys)))

    # Check the spare clock gates: clock from clk, test enable from scan_en, enable from a flip-flop whose
    # D is on the gate's own tie-high unless a move row opens it, and only spare flip-flops of one region
    # behind each
    moved = {(row["instance"], pin) for row in binding if row["kind"] == "move" for pin in row["pins"]}
    if not gates:
        failures.append("no spare clock gates")
    for number, gate in sorted(gates.items()):
        name = gate.getName()
        clock = gate.findITerm("CLK").getNet()
        if clock is None or not free_clock(clock):
            failures.append(f"{name}/CLK is not on the ungated tree of clk")
        test_enable, _ = through_buffers(gate.findITerm("SE").getNet()) if gate.findITerm("SE").getNet() else (None, None)
        if test_enable is None or not any(bterm.getName() == "scan_en" for bterm in test_enable.getBTerms()):
            failures.append(f"{name}/SE is not on scan_en")
        # The enable is the QN of the gate's enable flip-flop, whose D sits on the gate's tie-high cell
        parts = gate_ties.get(number, {})
        enable_flop, high, low = parts.get("enable"), parts.get("tiehi"), parts.get("tielo")
        enable = gate.findITerm("ENA").getNet()
        flop_output = enable_flop.findITerm("QN").getNet() if enable_flop is not None else None
        if enable_flop is None or enable_flop.getMaster().getName() != GROUP["sdfh"][0]:
            failures.append(f"{name} has no enable flip-flop {name}_enable")
        elif enable is None or flop_output is None or enable.getName() != flop_output.getName():
            failures.append(f"{name}/ENA is not on {name}_enable/QN")
        else:
            clock = enable_flop.findITerm("CLK").getNet()
            if clock is None or not free_clock(clock):
                failures.append(f"{name}_enable/CLK is not on the ungated tree of clk")
        for tie, master in ((high, "TIEHIx1_ASAP7_75t_L"), (low, GROUP["tielo"][0])):
            if tie is None or tie.getMaster().getName() != master or not tie.isDoNotTouch():
                failures.append(f"{name} has no dont_touch {master} beside it")
        high_net = None
        if high is not None:
            outputs = [iterm for iterm in high.getITerms() if iterm.isOutputSignal()]
            high_net = outputs[0].getNet() if outputs else None
        opened = (f"{name}_enable", "D") in moved
        data = enable_flop.findITerm("D").getNet() if enable_flop is not None else None
        if not opened and (data is None or high_net is None or data.getName() != high_net.getName()):
            failures.append(f"{name}_enable/D is not on its tie {name}_tiehi")
        sinks = gate_flops.get(name, [])
        loads = []
        pending = [gate.findITerm("GCLK").getNet()]
        while pending:
            net = pending.pop()
            for iterm in net.getITerms() if net else []:
                if not iterm.isInputSignal():
                    continue
                master = iterm.getInst().getMaster().getName()
                if master.startswith("BUF"):
                    pending.extend(o.getNet() for o in iterm.getInst().getITerms() if o.isOutputSignal())
                else:
                    loads.append(iterm.getInst())
        # A lockup latch where a chain leaves the region's flip-flops takes the gate's clock too, and the
        # tree builder's dummy loads balance the gate's tree
        strangers = [inst.getName() for inst in loads
                     if not re.match(r"^(spare_\d+_sdfh_\d+|scan_lockup_\d+_\d+|clkload\d+)$", inst.getName())]
        if strangers:
            failures.append(f"{name} clocks {len(strangers)} cells that are no spare flip-flops, {strangers[0]} first")
        if not sinks:
            failures.append(f"{name} clocks no spare flip-flop")
            continue
        xs = [(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 / micron for inst in sinks]
        ys = [(inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 / micron for inst in sinks]
        span = max(max(xs) - min(xs), max(ys) - min(ys))
        print(f"spare-cells: {name} clocks {len(sinks)} spare flip-flops within {span:.1f} um, "
              f"{'opened by the binding' if opened else 'closed by its tie'}")
        if span > args.region:
            failures.append(f"{name} clocks spare flip-flops {span:.1f} um apart, more than one region of {args.region:g} um")
        box = gate.getBBox()
        rows.append(["gate", name, "gate", gate.getMaster().getName(), f"{box.xMin() / micron:.3f}",
                     f"{box.yMin() / micron:.3f}", gate.getOrient(),
                     "yes" if opened else "", ""])
        for kind, part in (("gate_enable", enable_flop), ("gate_tiehi", high), ("gate_tielo", low)):
            if part is None:
                continue
            box = part.getBBox()
            rows.append(["gate", part.getName(), kind, part.getMaster().getName(), f"{box.xMin() / micron:.3f}",
                         f"{box.yMin() / micron:.3f}", part.getOrient(), "", ""])
    print(f"spare-cells: {len(gates)} spare clock gates for {sum(len(v) for v in gate_flops.values())} spare flip-flops")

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

    # Find the pins under other nets' wires
    cover = covered_pins(block, [inst for members in groups.values() for _, inst in members])
    pins = collections.defaultdict(list)
    for cell, pin in sorted(cover):
        pins[cell].append(pin)
    for row in rows:
        row[7:7] = [" ".join(pin for pin in pins[row[1]] if cover[(row[1], pin)]["covered"]),
                    " ".join(pin for pin in pins[row[1]] if cover[(row[1], pin)]["overlaid"])]
    covered = sorted(key for key, found in cover.items() if found["covered"])
    overlaid = sorted(key for key, found in cover.items() if found["overlaid"])
    print(f"spare-cells: {len(cover)} signal pins in {len(groups)} groups: {len(covered)} under another net's "
          f"wire on the pin's own layer, in {len({cell.split('_')[1] for cell, _ in covered})} groups; "
          f"{len(overlaid)} under another net's wire on the layer above, in "
          f"{len({cell.split('_')[1] for cell, _ in overlaid})} groups")

    # Name the pins that a change would meet: every pin under another net's wire on its own layer, and
    # the pins of used spares under a wire on the layer above, which the change's route may have to move
    for cell, pin in covered:
        print(f"spare-cells: {cell}/{pin} lies under {' '.join(sorted(cover[(cell, pin)]['covered']))} "
              f"on its own layer")
    for cell, pin in overlaid:
        if cell in used:
            print(f"spare-cells: {cell}/{pin} of {used[cell]['gate']} lies under "
                  f"{' '.join(sorted(cover[(cell, pin)]['overlaid']))} on the layer above")

    # Write the list
    with open(args.out, "w", newline="") as handle:
        handle.write("# Spare cells of the layout, written by scripts/spare_cells.py; place in um, lower left; "
                     "covered_pins and overlaid_pins carry another net's wire on the pin's layer and on the "
                     "layer above\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["group", "cell", "kind", "master", "x_um", "y_um", "orient", "covered_pins",
                         "overlaid_pins", "used", "binding"])
        writer.writerows(rows)
    print(f"spare-cells: {len(rows)} cells written to {args.out}")

    for failure in failures[:200]:
        print(f"spare-cells: FAIL: {failure}")
    if failures:
        print(f"spare-cells: FAIL: {len(failures)} failures")
        sys.exit(1)
    print("spare-cells: PASS")


main()
