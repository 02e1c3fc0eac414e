# ============================================================================
# layout_picture.py  Small PNG of a placed or routed level
# ============================================================================

import pya

# Layers and colors by kind
kinds = {
    "die":      (1, 0xf4f4f4, 0x000000, 1),
    "blockage": (2, 0xe8c8c8, 0xb04040, 1),
    "filler":   (3, 0xe0e0e0, 0xe0e0e0, 1),
    "cell":     (4, 0x6a9fd4, 0x6a9fd4, 1),
    "flop":     (5, 0xe08a2e, 0xe08a2e, 1),
    "macro":    (6, 0x3c8c3c, 0x1e5a1e, 1),
    "pin":      (7, 0xd02020, 0xd02020, 1),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {}
for kind, (number, fill, frame, width) in kinds.items():
    layers[kind] = layout.layer(number, 0)

# Shapes from dump_layout.tcl
with open(txt) as shapes:
    for line in shapes:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in layers:
            continue
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        top.shapes(layers[fields[0]]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "TOP"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, (number, fill, frame, width) in kinds.items():
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@1" % number
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()

width = int(size) if "size" in globals() else 600
view.save_image(png, width, width)
