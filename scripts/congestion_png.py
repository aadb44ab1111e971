# Congestion picture of the top from the gcell tables of scripts/congestion_map.tcl
#
# Run: klayout -zz -r scripts/congestion_png.py -rd folder=FOLDER -rd png=OUT.png [-rd width=600]
#
# Each tile of 2.16 um takes, on each routing layer from M2 to M7, the mean
# use of the gcells whose centres fall in it, and shows the highest of those
# means, in five bands: under 50%, 50 to
# 70%, 70 to 85%, 85 to 100%, and over 100% (overflow). The partitions,
# whose layers M1 to M6 the top may not use, are drawn grey over the map.

import csv
import os
import pya

folder = globals()["folder"]
tile = 2.16
bands = [(50.0, 0x3050c0), (70.0, 0x40a040), (85.0, 0xe0d030), (100.0, 0xe08020), (1e9, 0xd02020)]

# Read the die and the partitions
boxes = {}
for line in open(os.path.join(folder, "partitions.txt")):
    name, *numbers = line.split()
    boxes[name] = [float(number) for number in numbers]
die = boxes.pop("die")

# Highest layer mean in each tile
use = {}
for layer in ["M2", "M3", "M4", "M5", "M6", "M7"]:
    sums = {}
    with open(os.path.join(folder, f"congestion_{layer}.csv")) as table:
        rows = csv.reader(table)
        next(rows)
        for x0, y0, x1, y1, value in rows:
            key = (int((float(x0) + float(x1)) / 2 / tile), int((float(y0) + float(y1)) / 2 / tile))
            total, count = sums.get(key, (0.0, 0))
            sums[key] = (total + float(value), count + 1)
    for key, (total, count) in sums.items():
        use[key] = max(use.get(key, 0.0), total / count)
print(f"congestion_png: {len(use)} tiles")

# One layer for each band, one for the partitions and one for the die
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("CONGESTION")
# Layer 0 is the die, 1 to 5 the bands and 6 the partitions, drawn in that
# order
layers = [layout.layer(index, 0) for index in range(len(bands) + 2)]
top.shapes(layers[0]).insert(pya.DBox(*die))
for (i, j), value in use.items():
    band = next(index for index, (limit, _) in enumerate(bands) if value <= limit)
    top.shapes(layers[1 + band]).insert(pya.DBox(i * tile, j * tile, (i + 1) * tile, (j + 1) * tile))
for box in boxes.values():
    top.shapes(layers[-1]).insert(pya.DBox(*box))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("CONGESTION").cell_index(), index)
view.clear_layers()
colors = [0xffffff] + [color for _, color in bands] + [0xa0a0a0]
for number, color in enumerate(colors):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    outlined = number in (0, len(colors) - 1)
    properties.frame_color = 0x000000 if outlined else color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(*die))
pixels = int(globals().get("width", "600"))
height = max(1, int(pixels * (die[3] - die[1]) / (die[2] - die[0])))
view.save_image(globals()["png"], pixels, height)
print(f"congestion_png: wrote {globals()['png']} ({pixels} x {height})")
