# Layout picture from a box list
#
# Run: klayout -zz -r scripts/layout_png.py -rd boxes=FILE -rd png=OUT.png [-rd width=800]

import pya

# Build a layout with one layer for each kind of object
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("LAYOUT")
kinds = {"die": 0xffffff, "macro": 0x8090b0, "logic": 0x40a040, "flop": 0xd04040, "buffer": 0xe0a020}
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds)}

# Add every box
count = 0
with open(boxes) as source:
    for line in source:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(number) for number in numbers)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))
        count += 1
print(f"layout_png: {count} boxes from {boxes}")

# Draw the die first and the cells over it
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("LAYOUT").cell_index(), index)
view.clear_layers()
for kind, color in kinds.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(kinds).index(kind)}/0@1"
    properties.fill_color = color
    properties.frame_color = 0x000000 if kind in ("die", "macro") else color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Save the picture at the die's aspect ratio
pixels = int(globals().get("width", "800"))
box = layout.top_cell().dbbox()
height = max(1, int(pixels * box.height() / box.width()))
view.save_image(png, pixels, height)
print(f"layout_png: wrote {png} ({pixels} x {height})")
