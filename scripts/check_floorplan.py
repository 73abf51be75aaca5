# Floorplan and scan check

import re
import sys
from pathlib import Path

import odb

START_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 5.0
CHANNEL = 14.0
CHANNEL_TOLERANCE = 1.0
CHANNEL_DENSITY = 60.0
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
POWER_ONLY_LAYERS = {"M8", "M9"}
CHAIN_COUNT = 16
CHAIN_SPREAD = 0.10
MEMORIES = {"fakeram_256x128", "fakeram7_256x32"}

failures = []


def step(message):
    print(f"check_floorplan: {message}", flush=True)


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL {message}", flush=True)


def settings(path):
    """The exported settings of the flow configuration, as written."""
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            found[match[1]] = match[2]
    return found


def need(table, key):
    if key not in table or table[key] == "":
        fail(f"setting {key} is missing")
        return None
    return table[key]


def box_of(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def pin_side(inst):
    """The memories have every signal pin on their west edge as drawn."""
    return "west" if inst.getOrient() in ("R0", "MX") else "east"


def buffered(net, depth=8):
    """The net and those that buffers drive from it."""
    found, frontier = [net], [net]
    for _ in range(depth):
        following = []
        for one in frontier:
            for iterm in one.getITerms():
                if iterm.isInputSignal() and re.match(r"(BUF|HB)", iterm.getInst().getMaster().getName()):
                    output = iterm.getInst().findITerm("Y")
                    if output is not None and output.getNet() is not None:
                        following.append(output.getNet())
        found += following
        frontier = following
    return found


def next_stage(net):
    """The scan flip-flop or lockup latch that a scan net feeds, through buffers."""
    for one in buffered(net):
        for iterm in one.getITerms():
            pin, master = iterm.getMTerm().getName(), iterm.getInst().getMaster().getName()
            if (pin == "SI" and master.startswith("SDFH")) or (pin == "D" and master.startswith("DLL")):
                return iterm.getInst()
    return None


def main():
    if len(sys.argv) < 2:
        fail("usage: check_floorplan.py PLACED.odb [flow/config.mk]")
        return
    database, config = Path(sys.argv[1]), Path(sys.argv[2] if len(sys.argv) > 2 else "flow/config.mk")
    for path in (database, config):
        if not path.is_file():
            fail(f"{path} is missing")
    if failures:
        return

    step(f"reading {config}")
    flow = settings(config)
    step(f"reading {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{database} holds no design")
        return
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()

    def um(value):
        return value / micron

    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    step(f"{len(insts)} instances, {len(macros)} macros")

    # Outline and utilization
    core_box = [float(value) for value in (need(flow, "CORE_AREA") or "0 0 0 0").split()]
    drawn = [um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())]
    if len(core_box) != 4 or any(abs(a - b) > 0.01 for a, b in zip(core_box, drawn)):
        fail(f"core {drawn} differs from CORE_AREA {core_box}")
    width, height = drawn[2] - drawn[0], drawn[3] - drawn[1]
    ratio = width / height if height else 0
    step(f"core {width:.2f} by {height:.2f} um, {ratio:.2f} times as wide as tall")
    if not 1.8 <= ratio <= 2.2:
        fail(f"the core is {ratio:.2f} times as wide as tall, not about 2")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
               if inst.getMaster().getType() != "CORE_WELLTAP")
    utilization = 100.0 * area / (core.dx() * core.dy())
    step(f"utilization {utilization:.1f}% of the core, cells and macros")
    if abs(utilization - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE:g} points of {START_UTILIZATION:g}%")

    # Memories: flush with the north or south edge, in facing pairs with pin edges toward a channel
    if not macros:
        fail("no memory macro is placed")
    for inst in macros:
        name, master = inst.getName(), inst.getMaster().getName()
        if master not in MEMORIES:
            fail(f"{name} is a {master}, not one of the memories")
        x_low, y_low, x_high, y_high = box_of(inst)
        if y_high != core.yMax() and y_low != core.yMin():
            fail(f"{name} is not flush with the north or south core edge")
        side = pin_side(inst)
        others = [other for other in macros if other is not inst
                  and box_of(other)[1] < y_high and y_low < box_of(other)[3]]
        if side == "west":
            facing = [other for other in others if box_of(other)[2] <= x_low]
            gap = min((x_low - box_of(other)[2] for other in facing), default=x_low - core.xMin())
            partner = max(facing, key=lambda other: box_of(other)[2], default=None)
        else:
            facing = [other for other in others if box_of(other)[0] >= x_high]
            gap = min((box_of(other)[0] - x_high for other in facing), default=core.xMax() - x_high)
            partner = min(facing, key=lambda other: box_of(other)[0], default=None)
        if partner is not None:
            if pin_side(partner) == side:
                fail(f"the pins of {name} face the body of {partner.getName()}")
            elif abs(um(gap) - CHANNEL) > CHANNEL_TOLERANCE:
                fail(f"the channel between {name} and {partner.getName()} is {um(gap):.2f} um, not {CHANNEL:g}")
            elif side == "east" and inst.getOrient() not in ("MY", "R180"):
                fail(f"{name} is the west memory of its pair and is not mirrored")
        elif um(gap) < CHANNEL - CHANNEL_TOLERANCE:
            fail(f"the pins of {name} face only {um(gap):.2f} um of free core")
    step(f"{len(macros)} memories checked for edges, pairs and channels")

    # Keep-outs: no row inside a memory's halo, and a density limit over every pin channel
    halo = float(need(flow, "MACRO_ROWS_HALO_X") or 0) * micron
    crowded = 0
    for row in block.getRows():
        rb = row.getBBox()
        for inst in macros:
            x_low, y_low, x_high, y_high = box_of(inst)
            if rb.xMin() < x_high + halo - 1 and x_low - halo + 1 < rb.xMax() and rb.yMin() < y_high and y_low < rb.yMax():
                crowded += 1
    if crowded:
        fail(f"{crowded} rows reach into a memory's halo of {um(halo):g} um")
    limited = [blockage for blockage in block.getBlockages() if 0 < blockage.getMaxDensity() <= CHANNEL_DENSITY]
    channels = sum(1 for inst in macros if pin_side(inst) == "east")
    step(f"{len(limited)} channel blockages for {channels} facing pairs")
    if len(limited) < channels:
        fail(f"{channels} pin channels and only {len(limited)} density limits over them")

    # Pin sides
    sides = {"west": [], "east": [], "north": [], "south": []}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(bterm.getBPins())
        if not pins:
            fail(f"port {bterm.getName()} has no pin")
            continue
        box = pins[0].getBBox()
        distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                     "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        side = min(distances, key=distances.get)
        sides[side].append((bterm.getName(), (box.xMin() + box.xMax()) / 2))
    wanted = [(r"in_", "west"), (r"out_", "east"), (r"ring_", "north"), (r"(clk|rst_n|scan_|test_mode)$|scan_", "south")]
    for pattern, side in wanted:
        for other, placed in sides.items():
            for name, _ in placed:
                if re.match(pattern, name) and other != side:
                    fail(f"port {name} is on the {other} edge, not the {side}")
    middle = (die.xMin() + die.xMax()) / 2
    for name, x in sides["north"]:
        if name.startswith("ring_") and x < die.xMin() + 0.75 * die.dx():
            fail(f"ring port {name} is not at the east end of the north edge")
    for name, x in sides["south"]:
        if abs(x - middle) > 0.15 * die.dx():
            fail(f"port {name} is not at the middle of the south edge")
    step("pin sides: " + ", ".join(f"{len(placed)} {side}" for side, placed in sides.items()))

    # Routing layers: signals on M1 to M7, and only supply shapes on M8 and M9
    if need(flow, "MAX_ROUTING_LAYER") != "M7":
        fail(f"MAX_ROUTING_LAYER is {flow.get('MAX_ROUTING_LAYER')}, not M7")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() not in ("POWER", "GROUND") and layer not in SIGNAL_LAYERS:
                    fail(f"signal port {bterm.getName()} has a pin on {layer}")
    power_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        power_layers.add(wire.getTechLayer().getName())
        elif net.getWire() is not None:
            for shape in net.getWire().getShapes() if hasattr(net.getWire(), "getShapes") else []:
                if shape.getTechLayer().getName() not in SIGNAL_LAYERS:
                    fail(f"signal net {net.getName()} is routed on {shape.getTechLayer().getName()}")
    step(f"supply shapes on {', '.join(sorted(power_layers))}")
    if not POWER_ONLY_LAYERS <= power_layers:
        fail("the power mesh does not reach M8 and M9")

    # Scan: every register a scan flip-flop, in 16 chains of near-equal length
    scan = [inst for inst in insts if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in insts if re.match(r"DFF|SDFL", inst.getMaster().getName())]
    step(f"{len(scan)} scan flip-flops, {len(plain)} other flip-flops")
    if not scan:
        fail("no scan flip-flop is present")
    if plain:
        fail(f"{len(plain)} flip-flops are not scan flip-flops, such as {plain[:3]}")
    lengths = []
    for chain in range(CHAIN_COUNT):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            fail(f"scan_in[{chain}] is missing")
            continue
        count, net, seen = 0, port.getNet(), set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            stage = next_stage(net)
            if stage is None:
                break
            if stage.getMaster().getName().startswith("SDFH"):
                count += 1
                net = stage.findITerm("QN").getNet()
            else:
                net = stage.findITerm("Q").getNet()
        ending = [bterm.getName() for other in buffered(net) for bterm in other.getBTerms()] if net is not None else []
        if f"scan_out[{chain}]" not in ending:
            fail(f"chain {chain} does not reach scan_out[{chain}] after {count} flip-flops")
        lengths.append(count)
    if lengths:
        step(f"chain lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flip-flops in all")
        if max(lengths) > (1 + CHAIN_SPREAD) * min(lengths):
            fail(f"chains of {min(lengths)} to {max(lengths)} flip-flops differ by more than {CHAIN_SPREAD:.0%}")
        if sum(lengths) != len(scan):
            fail(f"the chains hold {sum(lengths)} of {len(scan)} scan flip-flops")


main()
if failures:
    print(f"check_floorplan: {len(failures)} failures", flush=True)
    sys.exit(1)
print("check_floorplan: passed", flush=True)
