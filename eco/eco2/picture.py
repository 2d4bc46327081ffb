#!/usr/bin/env python3
"""The routed ECO 2 layout around the change, with the used spares and the changed nets' wires marked."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("map_dir", help="folder with the tables that scripts/unit_map.py wrote for the ECO 2 layout's DEF")
parser.add_argument("def_file", help="the ECO 2 layout's final DEF")
parser.add_argument("changes", help="the change plan")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

used, rewired, nets = set(), set(), set()
with open(arguments.changes) as plan:
    for line in plan:
        if line.startswith(("#", "cell\t")) or not line.strip():
            continue
        cell, pin, start, change = line.rstrip("\n").split("\t")[:4]
        (used if cell.startswith("spare_") else rewired).add(cell)
        nets.update(net for net in (start, change) if net != "-")

text = open(arguments.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
body = text[text.index("\nNETS "):text.index("\nEND NETS")]
wires = []
drawn = set()
for chunk in re.split(r"\n(?=    - )", body)[1:]:
    name = chunk.split()[1].replace("\\", "")
    if name not in nets or name.startswith("spare_"):
        continue
    for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d) ((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", chunk):
        previous = None
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None and (x, y) != previous:
                wires.append((previous, (x, y)))
                drawn.add(name)
            previous = (x, y)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco2_cells")
layers = {name: layout.layer(index + 1, 0, name)
          for index, name in enumerate(("cells", "rewired", "used", "wires", "macro", "die", "label"))}


def box(x0, y0, x1, y1):
    return db.DBox(float(x0), float(y0), float(x1), float(y1)).to_itype(0.001)


# the map names registers only, so the marked cells are found by their corners
corners = {}
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
for name, x, y in re.findall(r"^\s+- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
    name = name.replace("\\", "")
    if name in used or name in rewired:
        corners["%.3f %.3f" % (int(x) / units, int(y) / units)] = "used" if name in used else "rewired"

cells = db.Region()
marked = {"used": db.Region(), "rewired": db.Region()}
with open(f"{arguments.map_dir}/cells.tsv") as table:
    next(table)
    for line in table:
        kind, _, _, x0, y0, x1, y1, name = line.rstrip("\n").split("\t")
        if kind == "macro":
            top.shapes(layers["macro"]).insert(box(x0, y0, x1, y1))
        elif kind != "fill":
            cells.insert(box(x0, y0, x1, y1))
        corner = "%.3f %.3f" % (float(x0), float(y0))
        if corner in corners and kind != "fill":
            # each marked cell grows by 0.3 um, so that a single gate shows at this scale
            marked[corners[corner]].insert(box(x0, y0, x1, y1).enlarged(300, 300))
top.shapes(layers["cells"]).insert(cells.merged())
for name, region in marked.items():
    top.shapes(layers[name]).insert(region.merged())
scale = 1000 / units
for (x0, y0), (x1, y1) in wires:
    # each wire is drawn 0.3 um wide, so that it shows at this scale
    path = db.Path([db.Point(round(x0 * scale), round(y0 * scale)), db.Point(round(x1 * scale), round(y1 * scale))], 300)
    top.shapes(layers["wires"]).insert(path)

die = []
with open(f"{arguments.map_dir}/die.tsv") as table:
    for line in table:
        x, y = line.split()
        die.append(db.Point(round(float(x) * 1000), round(float(y) * 1000)))
outline = db.Polygon(die)
top.shapes(layers["die"]).insert(outline)

area = (marked["used"] + marked["rewired"]).bbox().to_dtype(0.001).enlarged(6.0, 6.0)
generator = db.TextGenerator.default_generator()
caption = f"Release 1.4: {len(used)} used spares (red), {len(rewired)} rewired cells (orange), {len(drawn)} nets (blue)"
label = generator.text(caption, 0.001, 0.7)
top.shapes(layers["label"]).insert(label.transformed(db.Trans(round(area.left * 1000), round((area.bottom - 3) * 1000))))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, fill, frame, width in (("cells", "#d8d8d8", "#d8d8d8", 0), ("wires", "#1f77b4", "#1f77b4", 0),
                                 ("rewired", "#ff7f0e", "#ff7f0e", 0), ("used", "#d62728", "#d62728", 0),
                                 ("macro", "#ffffff", "#202020", 2), ("die", None, "#000000", 2),
                                 ("label", "#000000", "#000000", 0)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.fill_color = int(fill.lstrip("#"), 16) if fill else 0
    properties.frame_color = int(frame.lstrip("#"), 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
world = db.DBox(area.left, area.bottom - 6.0, area.right, area.top)
height = round(arguments.width * world.height() / world.width())
view.save_image_with_options(arguments.picture, arguments.width, height, 1, 1, 1, world, False)
print(f"picture: {len(used)} used spares, {len(rewired)} rewired cells, {len(wires)} wire segments of {len(drawn)} nets")
