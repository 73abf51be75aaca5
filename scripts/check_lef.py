# LEF abstract check

import argparse
import sys

import odb

SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

failures = []


def step(message):
    print(f"check_lef: {message}", flush=True)


def fail(message):
    failures.append(message)
    print(f"check_lef: FAIL {message}", flush=True)


def rect(box):
    return (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


def side(shape, width, height):
    """The edge that a pin shape touches, or None inside the outline."""
    _, x0, y0, x1, y1 = shape
    edges = []
    if x0 == 0:
        edges.append("west")
    if x1 == width:
        edges.append("east")
    if y0 == 0:
        edges.append("south")
    if y1 == height:
        edges.append("north")
    return "+".join(edges) if edges else None


def routed_layers(block):
    """Routing layers that carry wires in the database, signal and supply."""
    layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    layers.add(box.getTechLayer().getName())
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layers.add(decoder.getLayer().getName())
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--cell", default="jayapura_eq")
    args = parser.parse_args()

    # Read the abstract back on the technology LEF
    step(f"reading {args.lef}")
    abstract_db = odb.dbDatabase.create()
    odb.read_lef(abstract_db, args.tech)
    library = odb.read_lef(abstract_db, args.lef)
    master = library.findMaster(args.cell) if library else None
    if master is None:
        fail(f"{args.lef} has no macro {args.cell}")
        return
    step(f"reading {args.db}")
    routed_db = odb.dbDatabase.create()
    odb.read_db(routed_db, args.db)
    block = routed_db.getChip().getBlock()
    dbu = block.getDefUnits()
    if abstract_db.getTech().getDbUnitsPerMicron() != dbu:
        fail(f"database units differ: {abstract_db.getTech().getDbUnitsPerMicron()} in the LEF, {dbu} routed")

    # Outline
    die = block.getDieArea()
    if (die.xMin(), die.yMin()) != (0, 0):
        fail(f"the die does not start at the origin: {die.xMin()} {die.yMin()}")
    width, height = die.xMax() - die.xMin(), die.yMax() - die.yMin()
    if (master.getWidth(), master.getHeight()) != (width, height):
        fail(f"size {master.getWidth() / dbu} by {master.getHeight() / dbu} um, routed {width / dbu} by {height / dbu} um")
    if master.getType() != "BLOCK":
        fail(f"class {master.getType()}, not BLOCK")
    step(f"outline {width / dbu} by {height / dbu} um")

    # Signal pins: name, direction, layer, shape and side
    terms = {term.getName(): term for term in master.getMTerms()}
    signals = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        signals += 1
        term = terms.get(name)
        if term is None:
            fail(f"pin {name} is missing")
            continue
        if term.getIoType() != bterm.getIoType():
            fail(f"pin {name} is {term.getIoType()}, routed {bterm.getIoType()}")
        placed = sorted(rect(box) for pin in bterm.getBPins() for box in pin.getBoxes())
        written = sorted(rect(box) for pin in term.getMPins() for box in pin.getGeometry())
        if written != placed:
            fail(f"pin {name} at {written}, routed at {placed}")
        placed_sides = {side(shape, width, height) for shape in placed}
        written_sides = {side(shape, width, height) for shape in written}
        if written_sides != placed_sides or None in written_sides:
            fail(f"pin {name} on side {sorted(map(str, written_sides))}, routed on {sorted(map(str, placed_sides))}")
        layers = {shape[0] for shape in written}
        if not layers <= SIGNAL_LAYERS:
            fail(f"pin {name} on {sorted(layers)}, outside the signal layers")
    extra = set(terms) - {bterm.getName() for bterm in block.getBTerms()}
    for name in sorted(extra):
        fail(f"pin {name} is not in the routed design")
    step(f"{signals} signal pins compared")

    # Supply pins on the M8 and M9 straps
    for name, use in SUPPLIES.items():
        term = terms.get(name)
        if term is None:
            fail(f"supply pin {name} is missing")
            continue
        if term.getSigType() != use:
            fail(f"supply pin {name} is {term.getSigType()}, not {use}")
        net = block.findNet(name)
        straps = sorted(
            rect(box)
            for swire in net.getSWires()
            for box in swire.getWires()
            if not box.isVia() and box.getTechLayer().getName() in SUPPLY_LAYERS
        )
        written = sorted(rect(box) for pin in term.getMPins() for box in pin.getGeometry())
        for layer in sorted(SUPPLY_LAYERS):
            on_layer = [shape for shape in written if shape[0] == layer]
            routed = [shape for shape in straps if shape[0] == layer]
            if not on_layer:
                fail(f"supply pin {name} has no {layer} shape")
            elif on_layer != routed:
                fail(f"supply pin {name} has {len(on_layer)} {layer} shapes that differ from its {len(routed)} straps")
            else:
                step(f"{name}: {len(on_layer)} {layer} straps")

    # Obstructions on every routing layer in use
    step("collecting the routed layers")
    used = routed_layers(block)
    obstructed = {}
    for box in master.getObstructions():
        shape = rect(box)
        obstructed.setdefault(shape[0], []).append(shape)
        if shape[1] < 0 or shape[2] < 0 or shape[3] > width or shape[4] > height:
            fail(f"obstruction {shape} leaves the outline")
    order = sorted(used, key=lambda name: (len(name), name))
    step(f"routed layers {' '.join(order)}")
    for layer in order:
        if layer not in obstructed:
            fail(f"no obstruction on {layer}, which the routed design uses")


main()
if failures:
    print(f"check_lef: {len(failures)} failures", flush=True)
    sys.exit(1)
print("check_lef: passed", flush=True)
