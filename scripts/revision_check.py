# Revision cell check

import argparse
import re
import sys

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--package", default="rtl/jeq_pkg.sv")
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
        if cell is None:
            continue
        want = "TIEHI" if value else "TIELO"
        other = "TIELO" if value else "TIEHI"
        master = cell.getMaster().getName()
        if not master.startswith(want):
            failures.append(f"bit {bit}: revision cell is {master}, the RTL gives {value}")
        if not cell.isDoNotTouch():
            failures.append(f"bit {bit}: revision cell is not dont_touch")

        # Check that the bit's net leaves the cell for the read logic
        outputs = [iterm for iterm in cell.getITerms() if iterm.isOutputSignal()]
        net = outputs[0].getNet() if outputs else None
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []
        if not loads:
            failures.append(f"bit {bit}: revision cell drives nothing")

        if opposite is None:
            failures.append(f"bit {bit}: no opposite cell revision_opposite_{bit}")
            continue
        opposite_master = opposite.getMaster().getName()
        if not opposite_master.startswith(other):
            failures.append(f"bit {bit}: opposite cell is {opposite_master}, not a {other} cell")
        for iterm in opposite.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None and len(iterm.getNet().getITerms()) > 1:
                failures.append(f"bit {bit}: opposite cell drives {iterm.getNet().getName()}")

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
              f"({box.xMin() / micron:.3f}, {box.yMin() / micron:.3f}) um, net {net.getName() if net else '-'}, "
              f"{len(loads)} loads")

    for failure in failures:
        print(f"revision-check: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("revision-check: PASS")


main()
