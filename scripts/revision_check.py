# Revision cell check

import argparse
import csv
import re
import sys

import odb

BINDING_FIELDS = ["kind", "gate", "master", "instance", "group", "connections"]


def read_moves(path):
    # Raise ValueError with the line at fault, so that a list that cannot be read fails the check
    with open(path) as handle:
        lines = [(number, line) for number, line in enumerate(handle, 1)
                 if line.strip() and not line.startswith("#")]
    if not lines:
        raise ValueError("no header")
    header = next(csv.reader([lines[0][1]]))
    if header != BINDING_FIELDS:
        raise ValueError(f"line {lines[0][0]}: header {','.join(header)}, not {','.join(BINDING_FIELDS)}")
    moves = {}
    for number, line in lines[1:]:
        fields = next(csv.reader([line]))
        if len(fields) != len(BINDING_FIELDS):
            raise ValueError(f"line {number}: {len(fields)} fields, not {len(BINDING_FIELDS)}")
        row = dict(zip(BINDING_FIELDS, (field.strip() for field in fields)))
        if row["kind"] not in ("spare", "move", "revision"):
            raise ValueError(f"line {number}: kind {row['kind']!r}")
        pairs = row["connections"].split()
        if not pairs or any("=" not in pair or pair.startswith("=") or pair.endswith("=") for pair in pairs):
            raise ValueError(f"line {number}: connections {row['connections']!r} are not PIN=NET")
        if row["kind"] != "revision":
            continue
        # Gates are named by the ID bit, 8 to 15
        gate = re.match(r"^revision_bit_(\d+)$", row["gate"])
        if not gate or not 8 <= int(gate.group(1)) <= 15:
            raise ValueError(f"line {number}: gate {row['gate']!r} is not revision_bit_8 to revision_bit_15")
        if len(pairs) != 1:
            raise ValueError(f"line {number}: connections {row['connections']!r} are not one PIN=NET")
        bit = int(gate.group(1)) - 8
        if bit in moves:
            raise ValueError(f"line {number}: bit {bit} is moved twice")
        row["pin"], row["net"] = pairs[0].split("=", 1)
        row["line"] = number
        moves[bit] = row
    return moves


def output(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if outputs else None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--package", default="rtl/jeq_pkg.sv")
    parser.add_argument("--binding", help="binding list of a metal-only change")
    args = parser.parse_args()
    failures = []

    # Read the revision of the RTL
    text = open(args.package).read()
    match = re.search(r"localparam\s+logic\s*\[7:0\]\s*REVISION\s*=\s*8'h([0-9a-fA-F]{1,2})\s*;", text)
    if not match:
        print(f"revision-check: FAIL: no REVISION in {args.package}")
        sys.exit(1)
    revision = int(match.group(1), 16)
    print(f"revision-check: RTL revision 0x{revision:02X}, layout {args.db}")

    # Read the moved bits from the binding list
    moves = {}
    if args.binding:
        try:
            moves = read_moves(args.binding)
        except (OSError, ValueError, csv.Error) as error:
            print(f"revision-check: FAIL: binding list {args.binding} cannot be read: {error}")
            sys.exit(1)
        print(f"revision-check: binding list {args.binding} moves "
              f"{', '.join(f'bit {bit}' for bit in sorted(moves)) if moves else 'no bit'}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print(f"revision-check: FAIL: {args.db} holds no design")
        sys.exit(1)
    micron = block.getDbUnitsPerMicron()

    # Find the revision cells by bit
    cells = {}
    for inst in block.getInsts():
        found = re.match(r"^revision_cells\.bits\\?\[(\d+)\\?\]\.tie\.tie_cell$", inst.getName())
        if found:
            cells[int(found.group(1))] = inst
    if sorted(cells) != list(range(8)):
        failures.append(f"revision cells found for bits {sorted(cells)}, not 0 to 7")

    for bit in range(8):
        value = (revision >> bit) & 1
        cell = cells.get(bit)
        opposite = block.findInst(f"revision_opposite_{bit}")
        move = moves.get(bit)
        if cell is None:
            continue
        master = cell.getMaster().getName()
        if not cell.isDoNotTouch():
            failures.append(f"bit {bit}: revision cell is not dont_touch")
        if opposite is None:
            failures.append(f"bit {bit}: no opposite cell revision_opposite_{bit}")
            continue
        opposite_master = opposite.getMaster().getName()
        if master[:5] not in ("TIEHI", "TIELO") or opposite_master[:5] != {"TIEHI": "TIELO", "TIELO": "TIEHI"}.get(master[:5]):
            failures.append(f"bit {bit}: revision cell {master} and opposite cell {opposite_master} are no tie pair")
        cell_net = output(cell).getNet() if output(cell) else None

        if move is None:
            # Check the bit as placed: the revision cell drives the read logic
            want = "TIEHI" if value else "TIELO"
            if not master.startswith(want):
                failures.append(f"bit {bit}: revision cell is {master}, the RTL gives {value}")
            if not loads(cell_net):
                failures.append(f"bit {bit}: revision cell drives nothing")
            for iterm in opposite.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None and len(iterm.getNet().getITerms()) > 1:
                    failures.append(f"bit {bit}: opposite cell drives {iterm.getNet().getName()}")
            driver, net = cell, cell_net
        else:
            # Check the moved bit: the opposite cell takes the net and its loads
            where = f"binding line {move['line']}"
            if move["instance"] != opposite.getName():
                failures.append(f"bit {bit}: {where} names {move['instance']}, not {opposite.getName()}")
            if move["master"] != opposite_master:
                failures.append(f"bit {bit}: {opposite.getName()} is a {opposite_master}, "
                                f"the binding gives {move['master']}")
            iterm = opposite.findITerm(move["pin"])
            net = iterm.getNet() if iterm else None
            if iterm is None or not iterm.isOutputSignal():
                failures.append(f"bit {bit}: {opposite.getName()} has no output {move['pin']}")
            elif net is None or net.getName() != move["net"]:
                failures.append(f"bit {bit}: {opposite.getName()}/{move['pin']} is on "
                                f"{net.getName() if net else 'no net'}, the binding gives {move['net']}")
            if loads(cell_net):
                failures.append(f"bit {bit}: revision cell still drives {cell_net.getName()} "
                                f"({len(loads(cell_net))} loads) after the move")

            # Read the bit's value where the layout drives the listed net
            bit_net = block.findNet(move["net"])
            drivers = [other for other in bit_net.getITerms() if other.isOutputSignal()] if bit_net else []
            if bit_net is None:
                failures.append(f"bit {bit}: no net {move['net']}")
            elif not loads(bit_net):
                failures.append(f"bit {bit}: {bit_net.getName()} has no load")
            elif len(drivers) != 1:
                failures.append(f"bit {bit}: {bit_net.getName()} has {len(drivers)} drivers")
            else:
                source = drivers[0].getInst().getMaster().getName()
                layout = {"TIEHI": 1, "TIELO": 0}.get(source[:5])
                if layout != value:
                    failures.append(f"bit {bit}: the layout gives {layout if layout is not None else source} "
                                    f"({drivers[0].getInst().getName()} drives {bit_net.getName()}), "
                                    f"the RTL gives {value}")
            driver = opposite

        # Check that the pair stands side by side in one row
        box = cell.getBBox()
        other_box = opposite.getBBox()
        same_row = box.yMin() == other_box.yMin() and cell.getOrient() == opposite.getOrient()
        abutted = other_box.xMin() == box.xMax() or other_box.xMax() == box.xMin()
        placed = cell.getPlacementStatus() in ("FIRM", "LOCKED", "PLACED") and \
            opposite.getPlacementStatus() in ("FIRM", "LOCKED", "PLACED")
        if not (same_row and abutted and placed):
            failures.append(f"bit {bit}: cells at ({box.xMin() / micron:.3f}, {box.yMin() / micron:.3f}) and "
                            f"({other_box.xMin() / micron:.3f}, {other_box.yMin() / micron:.3f}) are not side by side")
        print(f"revision-check: bit {bit} = {value}, {master} with {opposite_master} at "
              f"({box.xMin() / micron:.3f}, {box.yMin() / micron:.3f}) um, "
              f"{'moved, ' if move else ''}{driver.getName()} drives {net.getName() if net else '-'} with "
              f"{len(loads(net))} loads")

    for failure in failures:
        print(f"revision-check: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("revision-check: PASS")


main()
