# Spare-cell picture

import csv
import sys

import klayout.db as kdb
import klayout.lay as klay

if len(sys.argv) != 4:
    print("spare-picture: FAIL: usage: spare_picture.py LAYOUT.gds SPARE_LIST.csv OUT.png")
    sys.exit(1)
gds, spare_list, out = sys.argv[1:4]

# Load the routed layout
view = klay.LayoutView()
index = view.load_layout(gds, True)
cellview = view.cellview(index)
layout = cellview.layout()
top = cellview.cell
print(f"spare-picture: {gds} loaded, top cell {top.name}")

# Mark each spare cell on a layer of its own, the used ones on another
marks = layout.layer(kdb.LayerInfo(1000, 0, "spares"))
used_marks = layout.layer(kdb.LayerInfo(1001, 0, "used spares"))
count = 0
used = 0
with open(spare_list) as handle:
    for row in csv.DictReader(line for line in handle if not line.startswith("#")):
        x = float(row["x_um"])
        y = float(row["y_um"])
        if row.get("used"):
            top.shapes(used_marks).insert(kdb.DBox(x - 1.2, y - 1.2, x + 2.2, y + 1.5))
            used += 1
        else:
            top.shapes(marks).insert(kdb.DBox(x - 0.6, y - 0.6, x + 1.6, y + 0.9))
        count += 1
if count == 0:
    print(f"spare-picture: FAIL: no spare cell in {spare_list}")
    sys.exit(1)

# Draw the layout in grey, the free spares in red and the used ones in cyan
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    if properties.source_layer == 1000:
        properties.fill_color = 0xff2020
        properties.frame_color = 0xff0000
        properties.dither_pattern = 0
    elif properties.source_layer == 1001:
        properties.fill_color = 0x20ffff
        properties.frame_color = 0x00ffff
        properties.dither_pattern = 0
    else:
        properties.fill_color = 0x505050
        properties.frame_color = 0x707070
        properties.dither_pattern = 1
    view.set_layer_properties(layers, properties)
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(out, 2400, 1220)
print(f"spare-picture: {count} spare cells marked in {out}, {used} of them used")
