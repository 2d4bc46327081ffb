#!/usr/bin/env python3
"""Writes the pin map of a placed or routed DEF as reStructuredText tables, one for each interface."""
import argparse
import collections
import re
import sys

INTERFACES = (
    ("Match stream", r"match_"),
    ("Result stream", r"result_"),
    ("Clocks and resets", r"(core|reg)_(clk|rst_n)$"),
    ("Register port", r"reg_"),
    ("Scan", r"scan_"),
)
EDGES = ("notch, north arm's east face", "notch, east arm's north face", "south", "west", "east", "north", "inside")
EDGE_REACH = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--output", help="file to write instead of standard output")
arguments = parser.parse_args()

# outline and pins
units = 1000.0
outline = []
pins = []
with open(arguments.def_file) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            outline = list(zip(numbers[0::2], numbers[1::2]))
        elif words[:1] == ["PINS"]:
            break
    for line in handle:
        words = line.split()
        if words[:2] == ["END", "PINS"]:
            break
        if words[:1] == ["-"]:
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "rects": [], "at": (0.0, 0.0)}
            pins.append(pin)
        for key in ("DIRECTION", "USE"):
            if key in words:
                pin[key.lower()] = words[words.index(key) + 1]
        if "LAYER" in words:
            at = words.index("LAYER")
            numbers = [float(value) / units for value in re.findall(r"-?\d+", " ".join(words[at + 2:]))]
            pin["rects"].append((words[at + 1], numbers))
        for key in ("FIXED", "PLACED"):
            if key in words:
                at = words.index(key)
                pin["at"] = (float(words[at + 2]) / units, float(words[at + 3]) / units)

if not outline or not pins:
    sys.exit(f"{arguments.def_file}: no DIEAREA or no PINS section")
if len(outline) == 2:
    (left, bottom), (right, top) = outline
    outline = [(left, bottom), (right, bottom), (right, top), (left, top)]
width = max(x for x, y in outline)
height = max(y for x, y in outline)
inner = [(x, y) for x, y in outline if 0 < x < width and 0 < y < height]
notch_x, notch_y = inner[0] if inner else (width, height)


def edge_of(x, y):
    if y < EDGE_REACH:
        return "south", x
    if x < EDGE_REACH:
        return "west", y
    if abs(x - notch_x) < EDGE_REACH and y > notch_y:
        return "notch, north arm's east face", y
    if abs(y - notch_y) < EDGE_REACH and x > notch_x:
        return "notch, east arm's north face", x
    if abs(x - width) < EDGE_REACH:
        return "east", y
    if abs(y - height) < EDGE_REACH:
        return "north", x
    return "inside", x


# signal pins by interface, buses in runs of equal pitch
groups = collections.defaultdict(list)
supplies = collections.defaultdict(list)
for pin in pins:
    if pin["use"] in ("POWER", "GROUND"):
        for layer, (x0, y0, x1, y1) in pin["rects"]:
            x, y = pin["at"]
            supplies[pin["name"]].append((layer, x + x0, y + y0, x + x1, y + y1))
        continue
    for title, pattern in INTERFACES:
        if re.match(pattern, pin["name"]):
            break
    else:
        title = "Other"
    edge, offset = edge_of(*pin["at"])
    found = re.fullmatch(r"(\w+)\[(\d+)\]", pin["name"])
    base, bit = (found.group(1), int(found.group(2))) if found else (pin["name"], None)
    layer = pin["rects"][0][0] if pin["rects"] else ""
    groups[title].append({"base": base, "bit": bit, "edge": edge, "layer": layer, "offset": offset,
                          "direction": pin["direction"].lower()})


def runs(members):
    result = []
    for member in sorted(members, key=lambda member: member["offset"]):
        run = result[-1] if result else []
        if run and member["bit"] is not None and run[-1]["bit"] is not None:
            step = member["bit"] - run[-1]["bit"]
            spacing = member["offset"] - run[-1]["offset"]
            if len(run) == 1:
                follows = abs(step) == 1
            else:
                follows = step == run[1]["bit"] - run[0]["bit"] \
                    and abs(spacing - (run[1]["offset"] - run[0]["offset"])) < 0.002
            if follows:
                run.append(member)
                continue
        result.append([member])
    return result


def run_name(run):
    first, last = run[0], run[-1]
    if first["bit"] is None:
        return first["base"]
    if len(run) == 1:
        return f"{first['base']}[{first['bit']}]"
    return f"{first['base']}[{first['bit']}:{last['bit']}]"


def cell(text):
    return f"     - {text}" if text != "" else "     -"


lines = []
order = [title for title, pattern in INTERFACES] + ["Other"]
for title in order:
    if title not in groups:
        continue
    buses = collections.defaultdict(list)
    for member in groups[title]:
        buses[(member["base"], member["edge"], member["layer"])].append(member)
    rows = []
    for members in buses.values():
        for run in runs(members):
            first, last = run[0], run[-1]
            pitch = (last["offset"] - first["offset"]) / (len(run) - 1) if len(run) > 1 else None
            rows.append((first["offset"], f"``{run_name(run)}``", first["direction"], first["edge"], first["layer"],
                         f"{first['offset']:.3f}", f"{last['offset']:.3f}" if len(run) > 1 else "",
                         f"{pitch:.3f}" if pitch else ""))
    rows.sort(key=lambda row: (EDGES.index(row[3]), row[0]))
    lines += [f".. list-table:: {title}", "   :header-rows: 1", "", "   * - Pins", cell("Dir"), cell("Edge"),
              cell("Layer"), cell("First (µm)"), cell("Last (µm)"), cell("Pitch (µm)")]
    for row in rows:
        lines += [f"   * - {row[1]}"] + [cell(value) for value in row[2:]]
    lines.append("")

# supply straps, one row for each run of equal length
if supplies:
    lines += [".. list-table:: Supply", "   :header-rows: 1", "", "   * - Net", cell("Layer"), cell("Straps"),
              cell("Width (µm)"), cell("First x (µm)"), cell("Last x (µm)"), cell("Pitch (µm)"), cell("y (µm)")]
    rows = []
    for name, straps in supplies.items():
        spans = collections.defaultdict(list)
        for layer, x0, y0, x1, y1 in straps:
            spans[(layer, round(min(x1 - x0, y1 - y0), 3), round(y0, 3), round(y1, 3))].append((x0 + x1) / 2)
        for (layer, strap_width, bottom, top), centres in spans.items():
            centres.sort()
            pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else None
            rows.append((name, centres[0], layer, len(centres), strap_width, centres[-1], pitch, bottom, top))
    for name, first, layer, count, strap_width, last, pitch, bottom, top in sorted(rows):
        lines += [f"   * - ``{name}``", cell(layer), cell(str(count)), cell(f"{strap_width:.3f}"), cell(f"{first:.3f}"),
                  cell(f"{last:.3f}" if count > 1 else ""), cell(f"{pitch:.3f}" if pitch else ""),
                  cell(f"{bottom:.3f} to {top:.3f}")]
    lines.append("")

text = "\n".join(lines)
if arguments.output:
    with open(arguments.output, "w") as handle:
        handle.write(text)
else:
    print(text, end="")
