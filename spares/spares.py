#!/usr/bin/env python3
"""Spare cells of release 1.3: the plan, the list and the check.

    spares.py plan  --def START.def --lef LEF... --plan PLAN.tcl --json PLAN.json
    spares.py list  --def FINAL.def --lef LEF... --plan PLAN.json --out LIST.tsv
    spares.py check --def FINAL.def --lef LEF... --plan PLAN.json

plan reads release 1.2's routed DEF and writes the spare groups: a group kind, a
target place and, for each cell, its name, master and the tie net of each input.
The spare stage (spares/layout.tcl) builds them from PLAN.tcl. check reads the
stage's final DEF and judges it against PLAN.json: the count of each kind, every
input tied, no output connected, each flop on a core_clk leaf and in no chain,
each tie net inside its group, and the reach rule at every open row point. list
writes the hand-off list of every spare cell. The rules are those of the
integration notes, section Spare cells.
"""

import argparse
import json
import re
import sys

import numpy as np

VT = "ASAP7_75t_R"

# The kinds of a group and their number (integration notes, section Spare cells).
STANDARD_MIX = [
    ("nand2", "NAND2x1", 2),
    ("nor2", "NOR2x1", 2),
    ("inv", "INVx1", 2),
    ("aoi21", "AOI21x1", 1),
    ("oai21", "OAI21x1", 1),
    ("aoi22", "AOI22x1", 1),
    ("oai22", "OAI22x1", 1),
    ("xor2", "XOR2x1", 1),
    ("buf", "BUFx6f", 1),
    ("flop", "SDFHx1", 1),
]
FENCE_MIX = [
    ("nand2", "NAND2x1", 1),
    ("nor2", "NOR2x1", 1),
    ("inv", "INVx1", 1),
    ("aoi22", "AOI22x1", 1),
    ("flop", "SDFHx1", 1),
]
TIE_MASTER = "TIELOx1"
TIE_FANOUT = 16          # inputs on one tie net at most
REACH_UM = 25.0          # every open row point within this of a group (Manhattan)
PLAN_REACH_UM = 22.0     # the plan's own aim, leaving room for the spread of a group
LATTICE_UM = 22.0        # diamond lattice: rows this far apart, points twice this along a row
EDGE_SETBACK_UM = 4.0    # group targets keep this far from the core's edges
KEEP_OUT_SETBACK_UM = 3.0  # and this far from macros' halos, fences and blockages
HALO_UM = 1.08           # macro halo (flow settings, macro_halo)
HOT_UNITS = [            # more groups where functional fixes land
    ("ctl", r"^u_core\.u_control\.", 3),
    ("res", r"^u_core\.u_result\.", 3),
    ("reg", r"^u_regport", 3),
]
CLOCK_ROOT = "core_clk"


# ---------------------------------------------------------------- readers

def read_lef(paths):
    """master -> {'w', 'h', 'pins': {name: direction}, 'block': bool}"""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"w": 0.0, "h": 0.0, "pins": {}, "block": False}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    masters[name]["w"] = float(words[1])
                    masters[name]["h"] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    masters[name]["pins"][pin] = "SUPPLY"
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF that the plan and the check need."""

    def __init__(self, path, nets=False):
        self.dbu = 1000.0
        self.die = []
        self.rows = []          # (x, y, sites, step) in DBU
        self.comps = {}         # name -> (master, status, x, y, orient)
        self.regions = {}       # name -> [boxes]
        self.groups = {}        # name -> (region, [member patterns])
        self.blockages = []     # placement blockages
        self.nets = {}          # name -> [(inst or 'PIN', pin)]
        section = None
        current = None
        collecting = False
        group_text = []
        with open(path) as handle:
            for line in handle:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        self.dbu = float(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        values = [int(v) for v in re.findall(r"-?\d+", line)]
                        self.die = list(zip(values[0::2], values[1::2]))
                    elif line.startswith("ROW "):
                        words = line.split()
                        self.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                    elif line.startswith("COMPONENTS "):
                        section = "comps"
                    elif line.startswith("REGIONS "):
                        section = "regions"
                    elif line.startswith("BLOCKAGES "):
                        section = "blockages"
                    elif line.startswith("NETS ") and nets:
                        section = "nets"
                    elif line.startswith("GROUPS "):
                        section = "groups"
                    continue
                if line.startswith("END "):
                    if section == "groups" and group_text:
                        self._group(" ".join(group_text))
                    section = None
                    continue
                if section == "comps":
                    if line.startswith("    - "):
                        words = line.split()
                        match = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                        if match:
                            self.comps[unescape(words[1])] = (words[2], match.group(1), int(match.group(2)),
                                                              int(match.group(3)), match.group(4))
                        else:
                            self.comps[unescape(words[1])] = (words[2], "UNPLACED", 0, 0, "N")
                elif section == "regions":
                    if line.strip().startswith("- "):
                        words = line.split()
                        values = [int(a) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", line) for a in pair]
                        boxes = [tuple(values[i:i + 4]) for i in range(0, len(values), 4)]
                        self.regions[words[1]] = boxes
                elif section == "blockages":
                    if "PLACEMENT" in line:
                        values = [int(v) for v in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                        self.blockages.append(tuple(values[:4]))
                elif section == "groups":
                    if line.strip().startswith("- ") and group_text:
                        self._group(" ".join(group_text))
                        group_text = []
                    group_text.append(line.strip())
                elif section == "nets":
                    if line.startswith("    - "):
                        current = unescape(line.split()[1])
                        self.nets[current] = []
                        collecting = True
                    if collecting:
                        head = line
                        if " + " in line or line.rstrip().endswith(";"):
                            head = line.split(" + ")[0]
                            collecting = " + " not in line and not line.rstrip().endswith(";")
                        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                            self.nets[current].append((unescape(inst), pin))

    def _group(self, text):
        text = text.rstrip(" ;")
        words = text.split()
        if len(words) < 2:
            return
        region = None
        if "+ REGION" in text:
            region = text.split("+ REGION")[1].split()[0]
        members = [w for w in words[2:] if w not in ("+", "REGION") and w != region and not w.startswith("+")]
        self.groups[words[1]] = (region, [unescape(m) for m in members])

    def um(self, value):
        return value / self.dbu


# ---------------------------------------------------------------- geometry

def keep_outs(layout, masters, grow_um):
    """Boxes (um) that no group may enter: macros with their halo, fences, blockages."""
    boxes = []
    for name, (master, status, x, y, orient) in layout.comps.items():
        info = masters.get(master)
        if info and info["block"]:
            w, h = info["w"], info["h"]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            x0, y0 = layout.um(x), layout.um(y)
            grow = HALO_UM + grow_um
            boxes.append((x0 - grow, y0 - grow, x0 + w + grow, y0 + h + grow))
    for region_boxes in layout.regions.values():
        for x1, y1, x2, y2 in region_boxes:
            boxes.append((layout.um(x1) - grow_um, layout.um(y1) - grow_um, layout.um(x2) + grow_um, layout.um(y2) + grow_um))
    for x1, y1, x2, y2 in layout.blockages:
        boxes.append((layout.um(x1) - grow_um, layout.um(y1) - grow_um, layout.um(x2) + grow_um, layout.um(y2) + grow_um))
    return boxes


def open_points(layout, masters):
    """Centres of every row site open to ordinary cells: not in a macro or its halo,
    a fence or a placement blockage. Returns (xs, ys) in um, one pair of arrays a row."""
    blocked = keep_outs(layout, masters, 0.0)
    rows = []
    for x, y, sites, step in layout.rows:
        xs = layout.um(x) + layout.um(step) * (np.arange(sites) + 0.5)
        yc = layout.um(y) + 0.135
        keep = np.ones(sites, dtype=bool)
        for x1, y1, x2, y2 in blocked:
            if y1 < yc < y2:
                keep &= ~((xs > x1) & (xs < x2))
        if keep.any():
            rows.append((xs[keep], yc))
    return rows


def core_box(layout):
    xs = [layout.um(x) for x, y, s, step in layout.rows] + [layout.um(x + s * step) for x, y, s, step in layout.rows]
    ys = [layout.um(y) for x, y, s, step in layout.rows] + [layout.um(y) + 0.27 for x, y, s, step in layout.rows]
    return min(xs), min(ys), max(xs), max(ys)


def reach(rows, targets):
    """For each open row point, the Manhattan distance to the nearest target box.
    targets: array of (x1, y1, x2, y2). Returns the worst distance and its point."""
    worst = (-1.0, None)
    t = np.asarray(targets, dtype=float)
    for xs, yc in rows:
        dy = np.maximum(np.maximum(t[:, 1] - yc, yc - t[:, 3]), 0.0)
        near = dy <= REACH_UM * 4
        tx = t[near]
        dyn = dy[near]
        dx = np.maximum(np.maximum(tx[None, :, 0] - xs[:, None], xs[:, None] - tx[None, :, 2]), 0.0)
        distance = (dx + dyn[None, :]).min(axis=1)
        index = int(distance.argmax())
        if distance[index] > worst[0]:
            worst = (float(distance[index]), (float(xs[index]), yc))
    return worst


def uncovered(rows, targets, limit):
    """Open row points farther than limit from every target point."""
    t = np.asarray(targets, dtype=float).reshape(-1, 2)
    missing = []
    for xs, yc in rows:
        if len(t):
            distance = (np.abs(xs[:, None] - t[None, :, 0]) + np.abs(yc - t[None, :, 1])).min(axis=1)
        else:
            distance = np.full(len(xs), np.inf)
        for x in xs[distance > limit]:
            missing.append((float(x), yc))
    return missing


def inside_any(x, y, boxes):
    return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in boxes)


# ---------------------------------------------------------------- plan

def kmeans(points, k, rounds=30):
    points = np.asarray(points, dtype=float)
    order = np.argsort(points[:, 0], kind="stable")
    centres = np.array([points[order[int((i + 0.5) * len(points) / k)]] for i in range(k)])
    for _ in range(rounds):
        labels = ((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2).argmin(axis=1)
        for i in range(k):
            if (labels == i).any():
                centres[i] = points[labels == i].mean(axis=0)
    return [tuple(c) for c in centres]


def nearest_safe(x, y, safe_rows):
    """The open row point nearest (x, y) among those clear of every keep-out."""
    best = None
    for xs, yc in safe_rows:
        if best is not None and abs(yc - y) >= best[0]:
            continue
        distance = np.abs(xs - x) + abs(yc - y)
        index = int(distance.argmin())
        if best is None or distance[index] < best[0]:
            best = (float(distance[index]), float(xs[index]), yc)
    return best[1], best[2]


def group_cells(group, mix, masters):
    cells = []
    inputs = []
    for kind, base, count in mix:
        master = f"{base}_{VT}"
        if master not in masters:
            raise SystemExit(f"plan: no master {master} in the LEFs")
        for n in range(count):
            name = f"spare_{group}_{kind}_{n}"
            pins = {}
            for pin, direction in masters[master]["pins"].items():
                if direction == "INPUT" and not (kind == "flop" and pin == "CLK"):
                    inputs.append((name, pin))
            cells.append({"name": name, "kind": kind, "master": master, "pins": pins})
    ties = (len(inputs) + TIE_FANOUT - 1) // TIE_FANOUT
    per_tie = (len(inputs) + ties - 1) // ties
    by_name = {c["name"]: c for c in cells}
    for index, (name, pin) in enumerate(inputs):
        by_name[name]["pins"][pin] = f"spare_{group}_tie_{index // per_tie}"
    for n in range(ties):
        cells.append({"name": f"spare_{group}_tielo_{n}", "kind": "tielo", "master": f"{TIE_MASTER}_{VT}",
                      "pins": {"L": f"spare_{group}_tie_{n}"}})
    return cells


def make_plan(args):
    masters = read_lef(args.lef)
    layout = Def(args.def_file)
    rows = open_points(layout, masters)
    x_lo, y_lo, x_hi, y_hi = core_box(layout)
    setback = keep_outs(layout, masters, KEEP_OUT_SETBACK_UM)
    safe_rows = []
    for xs, yc in rows:
        if yc < y_lo + EDGE_SETBACK_UM or yc > y_hi - EDGE_SETBACK_UM:
            continue
        keep = (xs > x_lo + EDGE_SETBACK_UM) & (xs < x_hi - EDGE_SETBACK_UM)
        for x1, y1, x2, y2 in setback:
            if y1 < yc < y2:
                keep &= ~((xs > x1) & (xs < x2))
        # the notch's edges are core edges too
        if keep.any():
            safe_rows.append((xs[keep], yc))
    notch = notch_box(layout)
    if notch:
        nx1, ny1 = notch
        trimmed = []
        for xs, yc in safe_rows:
            keep = ~((xs > nx1 - EDGE_SETBACK_UM) & (yc > ny1 - EDGE_SETBACK_UM))
            if keep.any():
                trimmed.append((xs[keep], yc))
        safe_rows = trimmed

    groups = []
    # grid: a diamond lattice over the core, each point moved to the nearest safe site
    targets = []
    j = 0
    y = y_lo + LATTICE_UM / 2
    while y < y_hi + LATTICE_UM / 2:
        x = x_lo + LATTICE_UM / 2 + (LATTICE_UM if j % 2 else 0.0)
        while x < x_hi + LATTICE_UM:
            near = [p for p in uncovered_near(rows, x, y, PLAN_REACH_UM)]
            if near:
                targets.append(nearest_safe(x, y, safe_rows))
            x += 2 * LATTICE_UM
        y += LATTICE_UM
        j += 1
    # points that the moved lattice leaves out get a group of their own
    lattice = len(targets)
    while True:
        missing = uncovered(rows, targets, PLAN_REACH_UM)
        if not missing:
            break
        # the safe site that reaches the most of the points left out
        points = np.asarray(missing)
        best = None
        for x, y in points[:: max(1, len(points) // 400)]:
            site = nearest_safe(x, y, safe_rows)
            count = int((np.abs(points[:, 0] - site[0]) + np.abs(points[:, 1] - site[1]) <= PLAN_REACH_UM).sum())
            if best is None or count > best[0]:
                best = (count, site)
        targets.append(best[1])
    print(f"plan: {lattice} groups on the lattice, {len(targets) - lattice} more for the points that it leaves out")
    targets = sorted(set(targets), key=lambda p: (round(p[1], 3), round(p[0], 3)))
    for index, (x, y) in enumerate(targets):
        groups.append({"group": f"g{index:02d}", "kind": "grid", "x": x, "y": y, "region": ""})

    # hot units
    for tag, pattern, count in HOT_UNITS:
        points = []
        for name, (master, status, x, y, orient) in layout.comps.items():
            if re.match(pattern, name) and master in masters and not masters[master]["block"]:
                points.append((layout.um(x), layout.um(y)))
        if len(points) < count:
            raise SystemExit(f"plan: unit {pattern} has {len(points)} cells")
        for index, (x, y) in enumerate(sorted(kmeans(points, count))):
            sx, sy = nearest_safe(x, y, safe_rows)
            groups.append({"group": f"{tag}{index}", "kind": "unit", "x": sx, "y": sy, "region": ""})

    # one small group in each bank fence, as a member of its region
    for region in sorted(layout.regions):
        x1, y1, x2, y2 = layout.regions[region][0]
        match = re.search(r"(\d+)$", region)
        groups.append({"group": f"bank{match.group(1)}", "kind": "fence", "x": layout.um(x1 + x2) / 2,
                       "y": layout.um(y1 + y2) / 2, "region": region})

    for group in groups:
        mix = FENCE_MIX if group["kind"] == "fence" else STANDARD_MIX
        group["cells"] = group_cells(group["group"], mix, masters)

    placed = sum(1 for c in layout.comps.values() if c[0] in masters and not masters[c[0]]["block"]
                 and not re.match(r"^(FILLER|DECAP|TAPCELL)", c[0]))
    spares = sum(1 for g in groups for c in g["cells"] if c["kind"] != "tielo")
    ties = sum(1 for g in groups for c in g["cells"] if c["kind"] == "tielo")
    plan = {"start_cells": placed, "groups": groups, "spares": spares, "ties": ties,
            "mix": {"standard": STANDARD_MIX, "fence": FENCE_MIX}, "reach_um": REACH_UM}
    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=1)
    with open(args.plan, "w") as handle:
        handle.write("# generated by spares/spares.py plan from the routed DEF of release 1.2\n")
        handle.write("set spare_groups {\n")
        for group in groups:
            handle.write(f"  {{{group['group']} {group['kind']} {group['x']:.3f} {group['y']:.3f} {{{group['region']}}} {{\n")
            for cell in group["cells"]:
                pins = " ".join(f"{p} {n}" for p, n in sorted(cell["pins"].items()))
                handle.write(f"    {{{cell['name']} {cell['master']} {{{pins}}}}}\n")
            handle.write("  }}\n")
        handle.write("}\n")
    kinds = {}
    for group in groups:
        kinds[group["kind"]] = kinds.get(group["kind"], 0) + 1
    print(f"plan: {len(groups)} groups ({', '.join(f'{v} {k}' for k, v in sorted(kinds.items()))}), "
          f"{spares} spare cells and {ties} tie cells, {spares + ties} cells added; "
          f"{placed} placed cells at the start, spares {100.0 * spares / placed:.2f}%")
    targets = [(g["x"], g["y"], g["x"], g["y"]) for g in groups if g["kind"] != "fence"]
    distance, point = reach(rows, targets)
    print(f"plan: farthest open row point {distance:.2f} um from a group target, at {point}")


def uncovered_near(rows, x, y, limit):
    """Whether any open row point lies within limit of (x, y)."""
    for xs, yc in rows:
        if abs(yc - y) > limit:
            continue
        if (np.abs(xs - x) + abs(yc - y) <= limit).any():
            return [True]
    return []


def notch_box(layout):
    """Lower left corner (um) of the notch of an L, from the die's polygon."""
    if len(layout.die) < 6:
        return None
    xs = sorted({x for x, y in layout.die})
    ys = sorted({y for x, y in layout.die})
    if len(xs) < 3 or len(ys) < 3:
        return None
    # the inner corner is the vertex that is neither on the bounding box's x nor y extremes
    for x, y in layout.die:
        if x not in (xs[0], xs[-1]) and y not in (ys[0], ys[-1]):
            return layout.um(x), layout.um(y)
    return None


# ---------------------------------------------------------------- check

def is_clock_cell(master):
    return bool(re.match(r"^(BUF|INV|CKINV|ICG|HB)", master))


def trace_root(layout, masters, net, drivers, inputs_of, limit=64):
    """Follow a clock net back through buffers, inverters and clock gates to a port."""
    path = []
    for _ in range(limit):
        pins = layout.nets.get(net, [])
        ports = [pin for inst, pin in pins if inst == "PIN"]
        if ports:
            return ports[0], path
        driver = drivers.get(net)
        if driver is None:
            return None, path
        inst, pin = driver
        master = layout.comps[inst][0]
        if not is_clock_cell(master):
            return None, path
        path.append(inst)
        ins = inputs_of.get(inst, {})
        net = ins.get("CLK") or ins.get("A")
        if net is None:
            return None, path
    return None, path


def check(args):
    masters = read_lef(args.lef)
    plan = json.load(open(args.plan))
    layout = Def(args.def_file, nets=True)
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL  {text}")

    # connections of every instance pin
    pin_net = {}
    drivers = {}
    inputs_of = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            pin_net[(inst, pin)] = net
            master = layout.comps.get(inst, (None,))[0]
            direction = masters.get(master, {"pins": {}})["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            elif direction == "INPUT":
                inputs_of.setdefault(inst, {})[pin] = net

    # counts of each kind, group by group
    planned = {}
    for group in plan["groups"]:
        for cell in group["cells"]:
            planned[cell["name"]] = (group, cell)
    found = {name: comp for name, comp in layout.comps.items() if name.startswith("spare_")}
    missing = sorted(set(planned) - set(found))
    extra = sorted(set(found) - set(planned))
    if missing:
        fail(f"count: {len(missing)} planned spare cells are not in the layout, such as {missing[:4]}")
    if extra:
        fail(f"count: {len(extra)} spare cells are not in the plan, such as {extra[:4]}")
    kinds_planned, kinds_found = {}, {}
    for name, (group, cell) in planned.items():
        kinds_planned[cell["kind"]] = kinds_planned.get(cell["kind"], 0) + 1
        if name in found:
            if found[name][0] != cell["master"]:
                fail(f"count: {name} is {found[name][0]}, planned {cell['master']}")
            else:
                kinds_found[cell["kind"]] = kinds_found.get(cell["kind"], 0) + 1
    print("kind\tplanned\tfound")
    for kind in sorted(kinds_planned):
        print(f"{kind}\t{kinds_planned[kind]}\t{kinds_found.get(kind, 0)}")
    if kinds_planned == kinds_found and not missing and not extra:
        print(f"PASS  count: {sum(kinds_found.values())} spare and tie cells in {len(plan['groups'])} groups, each kind as planned")

    # placement: every spare placed, fence groups inside their own region and group
    unplaced = [n for n in found if found[n][1] not in ("PLACED", "FIXED", "FIRM")]
    if unplaced:
        fail(f"placement: {len(unplaced)} spare cells are not placed, such as {unplaced[:4]}")
    for group in plan["groups"]:
        if not group["region"]:
            continue
        members = set(layout.groups.get(group["region"], (None, []))[1])
        box = layout.regions.get(group["region"], [None])[0]
        for cell in group["cells"]:
            name = cell["name"]
            if name not in found:
                continue
            if name not in members:
                fail(f"fence: {name} is not a member of {group['region']}")
            x, y = found[name][2], found[name][3]
            if box is None or not (box[0] <= x < box[2] and box[1] <= y < box[3]):
                fail(f"fence: {name} lies outside {group['region']}")

    # keep-outs: no group outside the fences in a macro's halo, a fence or a placement blockage
    blocked = keep_outs(layout, masters, 0.0)
    intruders = []
    for group in plan["groups"]:
        if group["region"]:
            continue
        for cell in group["cells"]:
            if cell["name"] not in found:
                continue
            master, status, x, y, orient = found[cell["name"]]
            x1, y1 = layout.um(x), layout.um(y)
            x2, y2 = x1 + masters[master]["w"], y1 + masters[master]["h"]
            if any(x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2 for bx1, by1, bx2, by2 in blocked):
                intruders.append(cell["name"])
    if intruders:
        fail(f"keep-out: {len(intruders)} spare cells lie in a halo, a fence or a blockage, such as {intruders[:4]}")
    else:
        print("PASS  keep-out: no spare outside the fence groups lies in a macro's halo, a fence or a placement blockage")

    # ties and outputs
    untied = 0
    for name, (group, cell) in planned.items():
        if name not in found:
            continue
        master = masters[found[name][0]]
        for pin, direction in master["pins"].items():
            net = pin_net.get((name, pin))
            if direction == "OUTPUT":
                if cell["kind"] == "tielo":
                    loads = [(i, p) for i, p in layout.nets.get(net, []) if (i, p) != (name, pin)] if net else []
                    if not loads:
                        fail(f"tie: {name} drives nothing")
                    for inst, p in loads:
                        owner = planned.get(inst)
                        if owner is None or owner[0]["group"] != group["group"]:
                            fail(f"tie: {name} drives {inst}/{p}, outside group {group['group']}")
                elif net is not None:
                    fail(f"output: {name}/{pin} is connected to {net}")
            elif direction == "INPUT":
                if cell["kind"] == "flop" and pin == "CLK":
                    continue
                driver = drivers.get(net) if net else None
                owner = planned.get(driver[0]) if driver else None
                if net is None or owner is None or owner[1]["kind"] != "tielo" or owner[0]["group"] != group["group"]:
                    untied += 1
                    fail(f"tie: {name}/{pin} is not tied by a tie cell of group {group['group']} (net {net})")
    if not untied:
        print("PASS  ties: every input of every spare gate and flop is tied within its group")

    # flops: clocked from a core_clk leaf, in no chain
    flops = [n for n, (g, c) in planned.items() if c["kind"] == "flop" and n in found]
    good = 0
    for name in flops:
        net = pin_net.get((name, "CLK"))
        if net is None:
            fail(f"flop: {name} has no clock")
            continue
        driver = drivers.get(net)
        if driver is None or not is_clock_cell(layout.comps[driver[0]][0]):
            fail(f"flop: {name} is clocked by {net}, which no clock buffer or clock gate drives")
            continue
        root, path = trace_root(layout, masters, net, drivers, inputs_of)
        if root != CLOCK_ROOT:
            fail(f"flop: {name} is clocked from {root}, not {CLOCK_ROOT}")
            continue
        if pin_net.get((name, "QN")) is not None:
            fail(f"chain: {name}/QN drives {pin_net[(name, 'QN')]}")
            continue
        si = pin_net.get((name, "SI"))
        if si is None or drivers.get(si) is None or not drivers[si][0].startswith("spare_"):
            fail(f"chain: {name}/SI is on {si}, not a spare tie")
            continue
        good += 1
    if good == len(flops) and flops:
        print(f"PASS  flops: {good} spare flops on core_clk leaves, each with SI, SE and D tied and QN open, in no chain")
    leaves = {}
    for name in flops:
        net = pin_net.get((name, "CLK"))
        leaves[net] = leaves.get(net, 0) + 1
    crowded = {n: c for n, c in leaves.items() if c > 1}
    if crowded:
        fail(f"flops: leaves with more than one spare flop: {crowded}")

    # reach: every open row point within REACH_UM of a group's cells
    rows = open_points(layout, masters)
    boxes = []
    for group in plan["groups"]:
        if group["region"]:
            continue
        for cell in group["cells"]:
            if cell["name"] in found:
                master, status, x, y, orient = found[cell["name"]]
                info = masters[master]
                boxes.append((layout.um(x), layout.um(y), layout.um(x) + info["w"], layout.um(y) + info["h"]))
    if not boxes:
        fail("reach: no group outside the fences")
    else:
        points = sum(len(xs) for xs, yc in rows)
        distance, point = reach(rows, boxes)
        if distance > REACH_UM:
            fail(f"reach: open row point {point} lies {distance:.2f} um from the nearest spare group (limit {REACH_UM})")
        else:
            print(f"PASS  reach: {points} open row points, the farthest {distance:.2f} um from a spare group "
                  f"(at {point[0]:.2f}, {point[1]:.2f}; limit {REACH_UM})")

    if failures:
        print(f"spare check: FAIL, {len(failures)} findings")
        return 1
    print("spare check: PASS")
    return 0


def write_list(args):
    masters = read_lef(args.lef)
    plan = json.load(open(args.plan))
    layout = Def(args.def_file, nets=True)
    pin_net = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    with open(args.out, "w") as handle:
        handle.write("# Spare cells of release 1.3, generated by spares/spares.py list from the spare stage's final DEF.\n")
        handle.write("# x and y are the lower left corner in um; pins gives each signal pin=net, '-' for none: the inputs'\n")
        handle.write("# tie nets, the open outputs and, for a flop's CLK, its core_clk leaf net.\n")
        handle.write("name\tmaster\tgroup\tgroup_kind\tx_um\ty_um\torient\tpins\n")
        for group in plan["groups"]:
            for cell in group["cells"]:
                comp = layout.comps.get(cell["name"])
                if comp is None:
                    raise SystemExit(f"list: {cell['name']} is not in the layout")
                master, status, x, y, orient = comp
                pins = []
                for pin, direction in sorted(masters[master]["pins"].items()):
                    if direction in ("INPUT", "OUTPUT"):
                        pins.append(f"{pin}={pin_net.get((cell['name'], pin), '-')}")
                handle.write(f"{cell['name']}\t{master}\t{group['group']}\t{group['kind']}\t{layout.um(x):.3f}\t"
                             f"{layout.um(y):.3f}\t{orient}\t{' '.join(pins)}\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["plan", "check", "list"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--json")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.command == "plan":
        make_plan(args)
        return 0
    if args.command == "check":
        return check(args)
    return write_list(args)


if __name__ == "__main__":
    sys.exit(main())
