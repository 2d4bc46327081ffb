#!/usr/bin/env python3
import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("map_dir", help="folder with the tables written by unit_map.py")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=1100)
arguments = parser.parse_args()

GROUPS = [
    ("ingest", ("ingest",), "#e377c2"),
    ("match bank wrappers", ("bank",), "#b5b300"),
    ("sampler, gather, schedule memory", ("sampler", "gather", "sched"), "#17becf"),
    ("solver", ("solver",), "#1f5fb4"),
    ("hypothesis broadcast", ("broadcast",), "#ff7f0e"),
    ("scoring sequencer and lane feed", ("seq", "feed"), "#9467bd"),
    ("lane 0", ("lane0",), "#1b7837"),
    ("lane 1", ("lane1",), "#5aae61"),
    ("lane 2", ("lane2",), "#a6dba0"),
    ("adder tree and accumulators", ("tree",), "#d62728"),
    ("control, core registers, result", ("control", "regs", "result"), "#8c564b"),
    ("register port and reset synchronizers", ("regport",), "#f2c200"),
    ("clock tree", (), "#404040"),
    ("repair buffers", (), "#8c8c8c"),
    ("unassigned", (), "#c4c4c4"),
    ("filler, decap and taps", (), "#eeeeee"),
]
group_of_unit = {unit: title for title, units, _ in GROUPS for unit in units}
text_generator = db.TextGenerator.default_generator()


def box(x0, y0, x1, y1):
    return db.DBox(float(x0), float(y0), float(x1), float(y1)).to_itype(0.001)


def text(string, x, y, height, align="left", rotate=False):
    shape = text_generator.text(string, 0.001, height / 0.8)
    bounds = shape.bbox()
    shift_x = {"left": 0, "centre": -bounds.width() // 2, "right": -bounds.width()}[align]
    shape.transform(db.Trans(shift_x, -bounds.height() // 2))
    if rotate:
        shape.transform(db.Trans(db.Trans.R90))
    return shape.transformed(db.Trans(round(x * 1000), round(y * 1000)))


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan_units")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def insert(name, shapes):
    top.shapes(layer(name)).insert(shapes)


# cells by unit
regions = collections.defaultdict(db.Region)
counts = collections.Counter()
macros = []
with open(f"{arguments.map_dir}/cells.tsv") as table:
    next(table)
    for line in table:
        kind, unit, how, x0, y0, x1, y1, name = line.rstrip("\n").split("\t")
        cell_box = box(x0, y0, x1, y1)
        if kind == "macro":
            macros.append((name, cell_box))
            continue
        if kind == "fill":
            title = "filler, decap and taps"
        elif kind == "clock":
            title = "clock tree"
        elif kind == "repair":
            title = "repair buffers"
        elif unit == "-":
            title = "unassigned"
        else:
            title = group_of_unit[unit]
        regions[title].insert(cell_box)
        if kind not in ("fill", "clock"):
            counts["none" if how == "-" else how] += 1

for title, _, _ in GROUPS:
    if title in regions:
        insert(title, regions[title].merged())

# die, plan boundaries and mesh
die = []
with open(f"{arguments.map_dir}/die.tsv") as table:
    for line in table:
        x, y = line.split()
        die.append(db.Point(round(float(x) * 1000), round(float(y) * 1000)))
outline = db.Polygon(die)
insert("die", db.Region(outline))
die_box = outline.bbox().to_dtype(0.001)
inner_x = sorted({point.x for point in die})[1] / 1000
inner_y = sorted({point.y for point in die})[1] / 1000
insert("boundary", db.Region([box(inner_x - 0.06, 0, inner_x + 0.06, inner_y), box(0, inner_y - 0.06, inner_x, inner_y + 0.06)]))

mesh = db.Region()
with open(f"{arguments.map_dir}/mesh.tsv") as table:
    for line in table:
        _, _, x0, y0, x1, y1 = line.split("\t")
        mesh.insert(box(x0, y0, x1, y1))
insert("mesh", mesh.merged())

# macros with their names
labels = db.Region()
for name, outline_box in macros:
    insert("macro", db.Region(outline_box))
    found = re.search(r"g_bank\[(\d+)\]", name)
    centre = outline_box.center().to_dtype(0.001)
    if found:
        labels += text(f"bank {found.group(1)}", centre.x, centre.y, 2.6, "centre")
    else:
        labels += text("schedule", centre.x, centre.y, 2.6, "centre", rotate=True)

# pins, marked across the edge and named by interface
PIN_GROUPS = [
    (r"match_tdata\[([0-9]|[12][0-9]|3[01])\]|match_tvalid", "match [31:0], tvalid"),
    (r"match_", "match [63:32], tlast, tready"),
    (r"result_", "result stream"),
    (r"core_", "core_clk, core_rst_n"),
    (r"reg_", "register port, reg_clk"),
    (r"scan_", "scan"),
]
pins = collections.defaultdict(list)
marks = db.Region()
with open(f"{arguments.map_dir}/pins.tsv") as table:
    for line in table:
        name, _, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
        x, y = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
        near_x = min((abs(x - edge), edge) for edge in (die_box.left, die_box.right, inner_x))
        near_y = min((abs(y - edge), edge) for edge in (die_box.bottom, die_box.top, inner_y))
        if near_x[0] < near_y[0]:
            mark = box(near_x[1] - 1.0, y - 0.12, near_x[1] + 1.0, y + 0.12)
            edge = ("x", near_x[1])
        else:
            mark = box(x - 0.12, near_y[1] - 1.0, x + 0.12, near_y[1] + 1.0)
            edge = ("y", near_y[1])
        marks.insert(mark)
        title = next(title for pattern, title in PIN_GROUPS if re.match(pattern, name))
        pins[(title, edge)].append((x, y))
insert("pin", marks)

# labels stay on their own stretch of the outline and step outward where they would overlap
stretches = {
    ("x", die_box.left): (die_box.bottom, die_box.top), ("x", die_box.right): (die_box.bottom, inner_y),
    ("x", inner_x): (inner_y, die_box.top), ("y", die_box.bottom): (die_box.left, die_box.right),
    ("y", die_box.top): (die_box.left, inner_x), ("y", inner_y): (inner_x, die_box.right),
}
placed = []
for (title, (axis, position)), places in sorted(pins.items(), key=lambda item: -len(item[1])):
    along = [x if axis == "y" else y for x, y in places]
    middle = sum(along) / len(along)
    outward = 1 if position in (die_box.top, inner_y, die_box.right, inner_x) else -1
    low, high = stretches[(axis, position)]
    for step in range(4):
        offset = position + outward * (2.8 + 3.2 * step)
        if axis == "y":
            shape = text(title, middle, offset, 2.4, "centre")
        else:
            shape = text(title, offset, middle, 2.4, "centre", rotate=True)
        bounds = shape.bbox().to_dtype(0.001)
        start, end = (bounds.left, bounds.right) if axis == "y" else (bounds.bottom, bounds.top)
        shift = max(0.0, low + 5.0 - start) - max(0.0, end - (high - 5.0))
        shape.move(db.Vector(round(shift * 1000), 0) if axis == "y" else db.Vector(0, round(shift * 1000)))
        if not any(shape.bbox().overlaps(other) for other in placed):
            break
    placed.append(shape.bbox())
    labels += shape

# legend in the notch
legend_x = inner_x + 8.0
legend_y = die_box.top - 4.0
row = 4.4
for index, (title, _, _) in enumerate(GROUPS + [("M8 and M9 supply mesh", (), None), ("signal pins", (), None)]):
    y = legend_y - index * row
    swatch = box(legend_x, y - 1.5, legend_x + 4.0, y + 1.5)
    if title == "M8 and M9 supply mesh":
        insert("mesh", db.Region(swatch))
    elif title == "signal pins":
        insert("pin", db.Region(swatch))
    else:
        insert(title, db.Region(swatch))
        insert("swatch", db.Region(swatch))
    labels += text(title, legend_x + 5.5, y, 2.5)

logic = sum(counts.values())
caption = [
    f"Registers and clock gates belong to a unit by their names ({100 * counts['name'] / logic:.0f}% of the {logic:,} cells "
    "outside fill and clock tree).",
    f"Every other cell takes the unit that most of its fanout reaches, nearest registers first ({100 * counts['fanout'] / logic:.0f}%),",
    f"else that of its drivers ({100 * counts['fanin'] / logic:.0f}%). {100 * counts['none'] / logic:.1f}% stay unassigned. "
    "Repair buffers are grey whatever their unit.",
    "Dashed: the arm boundaries through the inner corner of the notch.",
]
for index, line in enumerate(caption):
    labels += text(line, die_box.left, die_box.bottom - 11.0 - index * 3.6, 2.4)
insert("label", labels)

# style and view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def style(name, fill, frame, pattern=0, width=0, line=0):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.fill_color = int(fill.lstrip("#"), 16) if fill else 0
    properties.frame_color = int(frame.lstrip("#"), 16) if frame else properties.fill_color
    properties.dither_pattern = pattern
    properties.width = width
    properties.line_style = line
    view.insert_layer(view.end_layers(), properties)


for title, _, color in GROUPS:
    if title in layers:
        style(title, color, color)
style("swatch", None, "#606060", pattern=1, width=1)
style("mesh", "#7aa6d6", "#7aa6d6", pattern=1, width=1)
style("boundary", None, "#303030", pattern=1, width=1, line=2)
style("macro", "#ffffff", "#202020", pattern=0, width=2)
style("die", None, "#000000", pattern=1, width=2)
style("pin", "#000000", "#000000")
style("label", "#000000", "#000000", pattern=0, width=0)
view.max_hier()

world = db.DBox(die_box.left - 7.0, die_box.bottom - 11.0 - len(caption) * 3.6, die_box.right + 4.0, die_box.top + 4.0)
height = round(arguments.width * world.height() / world.width())
view.save_image_with_options(arguments.picture, arguments.width, height, 1, 1, 1, world, False)
