# Layers that differ between two layout streams

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layers", help="KLayout layer properties, for layer names")
    args = parser.parse_args()

    # Layer names from the layer properties
    names = {}
    if args.layers:
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(.*?)</name>", open(args.layers).read()):
            names[(int(match.group(1)), int(match.group(2)))] = match.group(3).strip()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        print(f"mask-compare: read {path}, top cell {layout.top_cell().name}")
    if layouts[0].dbu != layouts[1].dbu:
        print("mask-compare: FAIL: database units differ")
        sys.exit(1)

    # Every layer of either stream
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    rows = []
    for layer, datatype in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
                continue
            region = db.Region(db.RecursiveShapeIterator(layout, layout.top_cell(), index))
            region.merged_semantics = True
            regions.append(region)
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu * layouts[0].dbu
        count = difference.count()
        name = names.get((layer, datatype), "")
        rows.append((layer, datatype, name, count, area))
        print(f"mask-compare: layer {layer}/{datatype} {name}: {count} differing polygons, {area:.3f} um2")

    with open(args.out, "w") as out:
        out.write("layer,datatype,name,differing_polygons,differing_area_um2\n")
        for layer, datatype, name, count, area in rows:
            out.write(f"{layer},{datatype},{name},{count},{area:.4f}\n")
    changed = [name or f"{layer}/{datatype}" for layer, datatype, name, count, area in rows if count]
    print(f"mask-compare: {len(changed)} of {len(rows)} layers differ: {' '.join(changed)}")


main()
