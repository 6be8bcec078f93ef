# Layout picture of the final block

import re
import pya

BIN_UM = 2.0
LEVELS = [0.45, 0.55, 0.65, 0.75]
SHADES = [0x1c2a3a, 0x2f5a7a, 0x4a8ab0, 0x8cc4dc, 0xe0f4fa]
STRAP_LAYERS = {"M8": (80, 0, 0xd8a040), "M9": (90, 0, 0xc05050)}
BOUNDARY = (100, 0)
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VIAS = re.compile(r"^via", re.IGNORECASE)

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()

# macro outlines from their LEF sizes and the DEF's placement
sizes = {}
for path in lefs.split():
    with open(path) as file:
        name = None
        for line in file:
            found = re.match(r"\s*MACRO (\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
if not sizes:
    raise RuntimeError(f"picture: no macro size in {lefs}")
macros = []
keepouts = []
units = 1000.0
with open(deff) as file:
    for line in file:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(r"\s*- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if found and found.group(1) in sizes:
            width, height = sizes[found.group(1)]
            if found.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(found.group(2)) / units
            y = int(found.group(3)) / units
            macros.append(pya.Box(int(round(x / dbu)), int(round(y / dbu)), int(round((x + width) / dbu)),
                                  int(round((y + height) / dbu))))
        found = re.match(r"\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            x1, y1, x2, y2 = (int(round(int(value) / units / dbu)) for value in found.groups())
            keepouts.append(pya.Box(x1, y1, x2, y2))
if not macros or not keepouts:
    raise RuntimeError(f"picture: {len(macros)} macros and {len(keepouts)} placement blockages in {deff}")

# cell area per bin, from each cell's boundary layer
boundary = layout.find_layer(*BOUNDARY)
if boundary is None:
    raise RuntimeError(f"picture: no boundary layer {BOUNDARY} in {gds}")
bin_size = int(round(BIN_UM / dbu))
columns = die.width() // bin_size + 1
rows = die.height() // bin_size + 1
area = [[0.0] * columns for _ in range(rows)]
outlines = {}
for inst in top.each_inst():
    name = inst.cell.name
    if VIAS.match(name) or SKIPPED.match(name):
        continue
    if name not in outlines:
        outlines[name] = inst.cell.bbox_per_layer(boundary)
    if outlines[name].empty():
        continue
    box = outlines[name].transformed(inst.cplx_trans)
    centre = box.center()
    column = min(max((centre.x - die.left) // bin_size, 0), columns - 1)
    row = min(max((centre.y - die.bottom) // bin_size, 0), rows - 1)
    area[row][column] += box.width() * box.height()

# picture layout: density bands, macros, keep-out, straps
picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell(top.name)
bands = [picture.layer(1000 + index, 0) for index in range(len(SHADES))]
for row in range(rows):
    for column in range(columns):
        box = pya.Box(die.left + column * bin_size, die.bottom + row * bin_size,
                      min(die.left + (column + 1) * bin_size, die.right), min(die.bottom + (row + 1) * bin_size, die.top))
        density = area[row][column] / (bin_size * bin_size)
        band = sum(1 for level in LEVELS if density >= level)
        cell.shapes(bands[band]).insert(box)
macro_layer = picture.layer(1100, 0)
for macro in macros:
    cell.shapes(macro_layer).insert(macro)
keepout_layer = picture.layer(1101, 0)
for keepout in keepouts:
    cell.shapes(keepout_layer).insert(keepout)
strap_layers = {}
for name, (number, datatype, colour) in STRAP_LAYERS.items():
    source = layout.find_layer(number, datatype)
    if source is None:
        raise RuntimeError(f"picture: no {name} in {gds}")
    target = picture.layer(1200 + number, 0)
    strap_layers[name] = (target, colour)
    for shape in top.shapes(source).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            cell.shapes(target).insert(shape.polygon)
outline_layer = picture.layer(1300, 0)
cell.shapes(outline_layer).insert(die)

# draw
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(picture, False)


def add_layer(layer, fill, frame, dither, width=1, transparent=False):
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/{picture.get_info(layer).datatype}@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    node.transparent = transparent
    view.insert_layer(view.end_layers(), node)


for band, layer in enumerate(bands):
    add_layer(layer, SHADES[band], SHADES[band], 0)
add_layer(macro_layer, 0x6a6a6a, 0x000000, 0, 2)
add_layer(keepout_layer, 0xffffff, 0xd00000, 2, 3)
for name, (layer, colour) in strap_layers.items():
    add_layer(layer, colour, colour, 0)
add_layer(outline_layer, 0x000000, 0x000000, 1, 2)
view.max_hier()
view.zoom_fit()
view.save_image(out, 900, 450)
print(f"picture: wrote {out}, {len(macros)} macros, {len(keepouts)} keep-out, density bins of {BIN_UM} um")
