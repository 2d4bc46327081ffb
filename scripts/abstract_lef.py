#!/usr/bin/env python3
"""Writes the abstract LEF of the routed block from its DEF: the pins as placed, and on every layer that the block
routes on a cover of the L that leaves the notch and the pins' access open."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the kit's technology LEF")
parser.add_argument("--design", default="zumaia_hge")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"abstract_lef: {message}")


# routed DEF
with open(arguments.def_file, errors="replace") as handle:
    text = handle.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M)
start = re.search(r"^PINS \d+ ;", text, re.M)
end = text.find("\nEND PINS", start.end() if start else 0)
if not (units and die and start and end > 0):
    fail(f"{arguments.def_file} has no UNITS, DIEAREA or PINS section")
scale = int(units.group(1))
if scale != 1000:
    fail(f"{arguments.def_file} has {scale} database units a micron, not 1000")

outline = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
if len(outline) == 2:
    (x1, y1), (x2, y2) = outline
    outline = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
xs = [x for x, _ in outline]
ys = [y for _, y in outline]
if min(xs) != 0 or min(ys) != 0:
    fail("the die does not start at 0, 0")


def orient(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


pins = []
for entry in text[start.end():end].split("\n    - ")[1:]:
    head = re.match(r"(\S+) \+ NET (\S+)", entry)
    direction = re.search(r"\+ DIRECTION (\w+)", entry)
    use = re.search(r"\+ USE (\w+)", entry)
    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    layers = re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    if not (head and direction and place and layers) or "+ POLYGON" in entry or entry.count("+ PORT") > 1:
        fail(f"pin entry '{entry.splitlines()[0][:60]}' can't be read")
    px, py, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
    shapes = []
    for layer, *corner in layers:
        a, b, c, d = (int(value) for value in corner)
        points = [orient(x, y, orientation) for x, y in ((a, b), (c, d))]
        left, right = sorted(x + px for x, _ in points)
        bottom, top = sorted(y + py for _, y in points)
        shapes.append((layer, (left, bottom, right, top)))
    pins.append({"name": head.group(1), "direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                 "shapes": shapes})

routed = set(re.findall(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW) (\w+)", text))

# technology
# A wire that lands on a pin keeps the layer's widest spacing from the cover,
# because the kit's technology LEF sets USEMINSPACING OBS OFF and a parent router
# then spaces to the cover as to wide metal.
with open(arguments.tech, errors="replace") as handle:
    tech = handle.read()
tech = re.sub(r'"[^"]*"', '""', re.sub(r"#[^\n]*", "", tech))
routing = []
clearance = {}
for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", tech, re.M | re.S):
    if not re.search(r"^\s*TYPE ROUTING\s*;", body, re.M):
        continue
    routing.append(name)
    widest = [float(value) for value in re.findall(r"^\s*SPACING ([0-9.]+)", body, re.M)]
    for table in re.findall(r"SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body, re.S):
        rows = table.split("WIDTH")
        columns = len(rows[0].split())
        for row in rows[1:]:
            widest += [float(value) for value in row.split()[1:1 + columns]]
    if not widest:
        fail(f"routing layer {name} gives no spacing in {arguments.tech}")
    clearance[name] = round(max(widest) * 1000)
covered = [layer for layer in routing if layer in routed]
if not covered:
    fail(f"no routing layer of {arguments.tech} is routed in {arguments.def_file}")
unknown = sorted({layer for pin in pins for layer, _ in pin["shapes"]} - set(routing))
if unknown:
    fail(f"pins on {' '.join(unknown)}, which {arguments.tech} gives no routing layer")

# outline in rectangles, one for each band of the polygon
edges = list(zip(outline, outline[1:] + outline[:1]))


def inside(x, y):
    crossing = False
    for (x1, y1), (x2, y2) in edges:
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossing = not crossing
    return crossing


bands = []
levels = sorted(set(ys))
columns = sorted(set(xs))
for bottom, top in zip(levels, levels[1:]):
    spans = [(left, right) for left, right in zip(columns, columns[1:])
             if inside((left + right) / 2, (bottom + top) / 2)]
    merged = []
    for left, right in spans:
        if merged and merged[-1][1] == left:
            merged[-1] = (merged[-1][0], right)
        else:
            merged.append((left, right))
    bands += [(left, bottom, right, top) for left, right in merged]


# pin access
# A signal pin is opened up to the die edge that it faces, so that a wire from
# outside reaches it on its own layer. Supply straps are opened around their
# shapes only and are reached from above.
def facing_edge(rect):
    left, bottom, right, top = rect
    best = None
    for (x1, y1), (x2, y2) in edges:
        if x1 == x2 and min(y1, y2) <= bottom and top <= max(y1, y2):
            gap = min(abs(x1 - left), abs(x1 - right))
            extended = (min(left, x1), bottom, max(right, x1), top)
        elif y1 == y2 and min(x1, x2) <= left and right <= max(x1, x2):
            gap = min(abs(y1 - bottom), abs(y1 - top))
            extended = (left, min(bottom, y1), right, max(top, y1))
        else:
            continue
        if best is None or gap < best[0]:
            best = (gap, extended)
    return best[1] if best else rect


def grow(rect, amount):
    return (rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount)


openings = {layer: [] for layer in covered}
for pin in pins:
    for layer, rect in pin["shapes"]:
        if layer not in openings:
            fail(f"pin {pin['name']} is on {layer}, a layer that the block does not route on")
        reach = facing_edge(rect) if pin["use"] == "SIGNAL" else rect
        openings[layer].append(grow(reach, clearance[layer]))


# cover
# Each band of the L less the openings is cut into slabs across the edge that
# holds the pins, so that the slivers between openings stay short.
def subtract(rect, holes, across):
    if across:
        flip = lambda box: (box[1], box[0], box[3], box[2])
        return [flip(piece) for piece in subtract(flip(rect), [flip(hole) for hole in holes], False)]
    left, bottom, right, top = rect
    holes = [(max(a, left), max(b, bottom), min(c, right), min(d, top)) for a, b, c, d in holes
             if a < right and c > left and b < top and d > bottom]
    cuts = sorted({bottom, top} | {hole[1] for hole in holes} | {hole[3] for hole in holes})
    pieces = []
    growing = {}
    for low, high in zip(cuts, cuts[1:]):
        blocked = sorted((a, c) for a, b, c, d in holes if b < high and d > low)
        spans = []
        position = left
        for a, c in blocked:
            if a > position:
                spans.append((position, a))
            position = max(position, c)
        if position < right:
            spans.append((position, right))
        following = {}
        for span in spans:
            following[span] = growing.pop(span, low)
        pieces += [(a, since, c, low) for (a, c), since in growing.items()]
        growing = following
    pieces += [(a, since, c, top) for (a, c), since in growing.items()]
    return sorted(pieces, key=lambda piece: (piece[1], piece[0]))


cover = {}
for layer in covered:
    cover[layer] = []
    for band in bands:
        cover[layer] += min((subtract(band, openings[layer], across) for across in (False, True)), key=len)


# write
def micron(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def rect_line(rect, indent):
    return indent + "RECT  " + " ".join(micron(value) for value in rect) + " ;"


width, height = max(xs), max(ys)
lines = [
    f"# generated-by: scripts/abstract_lef.py from {arguments.def_file}",
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "UNITS",
    "    DATABASE MICRONS 1000 ;",
    "END UNITS",
    "",
    f"MACRO {arguments.design}",
    f"  FOREIGN {arguments.design} 0 0 ;",
    "  CLASS BLOCK ;",
    f"  SIZE {micron(width)} BY {micron(height)} ;",
]
signals = sorted((pin for pin in pins if pin["use"] == "SIGNAL"), key=lambda pin: pin["name"])
supplies = sorted((pin for pin in pins if pin["use"] != "SIGNAL"), key=lambda pin: pin["name"])
for pin in signals + supplies:
    lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;", "    PORT"]
    for layer in sorted({layer for layer, _ in pin["shapes"]}, key=routing.index):
        lines.append(f"      LAYER {layer} ;")
        lines += [rect_line(rect, "        ") for name, rect in pin["shapes"] if name == layer]
    lines += ["    END", f"  END {pin['name']}"]
lines.append("  OBS")
for layer in covered:
    lines.append(f"    LAYER {layer} ;")
    lines += [rect_line(rect, "      ") for rect in cover[layer]]
lines += ["  END", f"END {arguments.design}", "END LIBRARY", ""]

with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines))
print(f"abstract_lef: {len(pins)} pins, cover on {' '.join(covered)} in "
      f"{sum(len(rects) for rects in cover.values())} rectangles")
