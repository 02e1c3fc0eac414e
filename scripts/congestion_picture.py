# ============================================================================
# congestion_picture.py  Global-route demand map of a window
# ============================================================================

import re

import pya

# Options from klayout -rd
window = [float(value) for value in globals().get("window", "80 60 160 140").split()]
layer_names = globals().get("layers", "M4 M6").split()
size = int(globals().get("size", "600"))
step = 1.0

# Guide length per bin
x0, y0, x1, y1 = window
columns = int((x1 - x0) / step)
rows = int((y1 - y0) / step)
demand = [[0.0] * columns for _ in range(rows)]

with open(guide) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) != 5 or fields[4] not in layer_names:
            continue
        gx0, gy0, gx1, gy1 = (int(value) / 1000.0 for value in fields[:4])
        horizontal = (gx1 - gx0) >= (gy1 - gy0)
        for row in range(max(0, int((gy0 - y0) / step)), min(rows, int((gy1 - y0) / step) + 1)):
            for column in range(max(0, int((gx0 - x0) / step)), min(columns, int((gx1 - x0) / step) + 1)):
                bx0 = x0 + column * step
                by0 = y0 + row * step
                overlap_x = min(gx1, bx0 + step) - max(gx0, bx0)
                overlap_y = min(gy1, by0 + step) - max(gy0, by0)
                if overlap_x > 0 and overlap_y > 0:
                    demand[row][column] += overlap_x if horizontal else overlap_y

# Overflowed gcells of the report
overflow = []
if report:
    text = open(report).read()
    for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        overflow.append([float(value) for value in match.groups()])

# Demand shades and overflow outlines
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("MAP")
peak = max(max(row) for row in demand) or 1.0
shades = 8
bins = [layout.layer(level + 1, 0) for level in range(shades)]
for row in range(rows):
    for column in range(columns):
        level = min(shades - 1, int(demand[row][column] / peak * shades))
        if demand[row][column] > 0:
            box = pya.DBox(x0 + column * step, y0 + row * step,
                           x0 + (column + 1) * step, y0 + (row + 1) * step)
            top.shapes(bins[level]).insert(box)
marks = layout.layer(100, 0)
for bx0, by0, bx1, by1 in overflow:
    if bx1 > x0 and bx0 < x1 and by1 > y0 and by0 < y1:
        top.shapes(marks).insert(pya.DBox(bx0, by0, bx1, by1))
frame = layout.layer(101, 0)
top.shapes(frame).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "MAP"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for level in range(shades):
    other = int(255 - 235 * (level + 1) / shades)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (level + 1)
    properties.fill_color = (255 << 16) | (other << 8) | other
    properties.frame_color = properties.fill_color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for number, color in ((100, 0x000000), (101, 0x404040)):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.frame_color = color
    properties.dither_pattern = 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(png, size, size)
print(f"congestion_picture: {png}, peak {peak:.1f} um of {' '.join(layer_names)} wire per um2, "
      f"{len(overflow)} overflowed gcells in the report")
