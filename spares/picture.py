#!/usr/bin/env python3
"""The routed spare layout with the spare groups marked, from the boxes in the spare stage's list of cells."""
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("map_dir", help="folder with the tables that scripts/unit_map.py wrote for the spare layout's DEF")
parser.add_argument("cells", help="the spare stage's list of added cells")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

added = []
with open(arguments.cells) as listing:
    for line in listing:
        words = line.split()
        if words and words[0] == "added":
            added.append((words[1].split("_")[1], words[3:7]))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spare_cells")
layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(("cells", "eco", "macro", "die", "label"))}


def box(x0, y0, x1, y1):
    return db.DBox(float(x0), float(y0), float(x1), float(y1)).to_itype(0.001)


cells, eco = db.Region(), db.Region()
with open(f"{arguments.map_dir}/cells.tsv") as table:
    next(table)
    for line in table:
        kind, _, _, x0, y0, x1, y1, name = line.rstrip("\n").split("\t")
        if kind == "macro":
            top.shapes(layers["macro"]).insert(box(x0, y0, x1, y1))
        elif kind != "fill":
            cells.insert(box(x0, y0, x1, y1))
groups = {}
for group, corners in added:
    groups.setdefault(group, db.Region()).insert(box(*corners))
for region in groups.values():
    # each group is drawn as the box around its cells, grown by 1 um so that it shows at this scale
    eco.insert(region.bbox().enlarged(1000, 1000))
top.shapes(layers["cells"]).insert(cells.merged())
# each added cell grows by 0.5 um, so that a single gate shows at this scale
top.shapes(layers["eco"]).insert(eco.merged())

die = []
with open(f"{arguments.map_dir}/die.tsv") as table:
    for line in table:
        x, y = line.split()
        die.append(db.Point(round(float(x) * 1000), round(float(y) * 1000)))
outline = db.Polygon(die)
top.shapes(layers["die"]).insert(outline)
die_box = outline.bbox().to_dtype(0.001)

generator = db.TextGenerator.default_generator()
caption = f"Release 1.3: {len(groups)} spare groups of {len(added)} cells, in red, among the cells of release 1.2 (grey)"
label = generator.text(caption, 0.001, 3.0)
top.shapes(layers["label"]).insert(label.transformed(db.Trans(round(die_box.left * 1000), round((die_box.bottom - 7) * 1000))))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, fill, frame, width in (("cells", "#c8c8c8", "#c8c8c8", 0), ("eco", "#d62728", "#d62728", 0),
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
world = db.DBox(die_box.left - 4.0, die_box.bottom - 10.0, die_box.right + 4.0, die_box.top + 4.0)
height = round(arguments.width * world.height() / world.width())
view.save_image_with_options(arguments.picture, arguments.width, height, 1, 1, 1, world, False)
print(f"picture: {len(groups)} spare groups of {len(added)} cells marked")
