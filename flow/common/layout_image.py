import math

import pya

COLOURS = {
    "macro": 0x5078b4, "flop": 0xe0a030, "gate": 0xe03030, "buffer": 0x60c060,
    "logic": 0xa0a0a0, "tap": 0x404040, "pin": 0xff40ff,
}
TILE = 2.0  # um, RUDY tile

dump = globals()["dump"]
png = globals()["png"]

records = [line.split() for line in open(dump)]
die = [int(value) for value in records[0][1:5]]
dbu = int(records[0][5])


def render(layout, layers, path, width=2000):
    view = pya.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "top"
    for kind, (layer, colour) in layers.items():
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if kind == "outline" else 0
        properties.name = kind
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(pya.DBox(die[0] / dbu, die[1] / dbu, die[2] / dbu, die[3] / dbu))
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(path, width, height)


# PLACEMENT
layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("top")
layers = {}
for number, kind in enumerate(["logic", "buffer", "tap", "flop", "gate", "macro", "pin"], start=1):
    layers[kind] = (number, COLOURS[kind])
indexes = {kind: layout.layer(number, 0) for kind, (number, colour) in layers.items()}
outline = layout.layer(100, 0)
top.shapes(outline).insert(pya.Box(*die))
layers["outline"] = (100, 0x000000)
for record in records[1:]:
    if record[0] in indexes:
        top.shapes(indexes[record[0]]).insert(pya.Box(*[int(value) for value in record[1:5]]))
render(layout, layers, png)

# RUDY
# Each net spreads (w + h) / (w * h) of wire over its box. The map shows the
# demand in um of wire per um2, binned into ten shades up to the maximum.
columns = max(1, math.ceil((die[2] - die[0]) / dbu / TILE))
rows = max(1, math.ceil((die[3] - die[1]) / dbu / TILE))
demand = [[0.0] * columns for _ in range(rows)]
for record in records[1:]:
    if record[0] != "net":
        continue
    x0, y0, x1, y1 = [int(value) / dbu for value in record[1:5]]
    x1 = max(x1, x0 + TILE)
    y1 = max(y1, y0 + TILE)
    density = ((x1 - x0) + (y1 - y0)) / ((x1 - x0) * (y1 - y0))
    for row in range(int(y0 // TILE), min(rows, int(y1 // TILE) + 1)):
        for column in range(int(x0 // TILE), min(columns, int(x1 // TILE) + 1)):
            overlap = (min(x1, (column + 1) * TILE) - max(x0, column * TILE)) \
                * (min(y1, (row + 1) * TILE) - max(y0, row * TILE))
            if overlap > 0:
                demand[row][column] += density * overlap / (TILE * TILE)
peak = max(max(row) for row in demand) or 1.0
heat = pya.Layout()
heat.dbu = 1.0 / dbu
heat_top = heat.create_cell("top")
shades = {}
for level in range(10):
    red = int(255 * level / 9)
    shades[f"level{level}"] = (level + 1, (red << 16) | ((255 - red) << 8) | 64)
for row in range(rows):
    for column in range(columns):
        level = min(9, int(10 * demand[row][column] / peak))
        box = pya.Box(int(column * TILE * dbu), int(row * TILE * dbu),
                      int((column + 1) * TILE * dbu), int((row + 1) * TILE * dbu))
        heat_top.shapes(heat.layer(level + 1, 0)).insert(box)
macro_layer = heat.layer(20, 0)
for record in records[1:]:
    if record[0] == "macro":
        heat_top.shapes(macro_layer).insert(pya.Box(*[int(value) for value in record[1:5]]))
shades["macro"] = (20, 0x202020)
render(heat, shades, png.replace(".png", "_rudy.png"))
print(f"RUDY peak {peak:.2f} um/um2 in {TILE} um tiles")
