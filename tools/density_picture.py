# Density picture: bins shaded from white (empty) to dark blue (full),
# macros in grey, and ECO cells as red squares of 3 um
# klayout -zz -rd boxes=X.txt -rd picture=X.png -r tools/density_picture.py

import pya

steps = 8
shades = [0xffffff - int(i * 0xd0 / (steps - 1)) * 0x010100 for i in range(steps)]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("csum")
bin_layers = [layout.layer(10 + i, 0, f"density {i}") for i in range(steps)]
macro_layer = layout.layer(2, 0, "macro")
mark_layer = layout.layer(3, 0, "eco")
core_layer = layout.layer(1, 0, "core")

with open(boxes) as lines:
    for line in lines:
        kind, *values = line.split()
        x0, y0, x1, y1 = (int(value) for value in values[:4])
        if kind == "core":
            top.shapes(core_layer).insert(pya.Box(x0, y0, x1, y1))
        elif kind == "macro":
            top.shapes(macro_layer).insert(pya.Box(x0, y0, x1, y1))
        elif kind == "bin":
            level = min(steps - 1, int(float(values[4]) * (steps - 1) / 0.8 + 0.5))
            top.shapes(bin_layers[level]).insert(pya.Box(x0, y0, x1, y1))
        elif kind == "mark":
            x, y = (x0 + x1) // 2, (y0 + y1) // 2
            top.shapes(mark_layer).insert(pya.Box(x - 1500, y - 1500, x + 1500, y + 1500))
        else:
            raise SystemExit(f"picture: unknown shape {kind}")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
entries = [(layer, shade, 0) for layer, shade in zip(bin_layers, shades)]
entries += [(macro_layer, 0x707070, 0), (mark_layer, 0xff0000, 0), (core_layer, 0x000000, 1)]
for layer, colour, dither in entries:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour if layer != core_layer else 0x000000
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 700, 1000)
