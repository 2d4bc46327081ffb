#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets of the specification."""
import argparse
import collections
import fnmatch
import glob
import os
import re
import sys

BUFFERS = ("BUF", "HB", "INV", "CKINV")
STARTING_UTILIZATION = 0.46
NOTCH_WIDTH_SHARE = 0.40
NOTCH_HEIGHT_SHARE = 0.45
ASPECT_RATIO = 0.82
MAX_CHAIN_LENGTH = 500
TOP_SIGNAL_LAYER = 7
SUPPLY_PIN_LAYER = 9
CORNER_REACH = 40.0
EDGE_REACH = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
parser.add_argument("--max-utilization", type=float, default=0.60)
arguments = parser.parse_args()

failures = []
notes = []


def check(condition, message):
    (notes if condition else failures).append(message)


# settings
settings = {}
for line in open(arguments.settings):
    found = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
    if found:
        settings[found.group(1)] = found.group(2).strip("{}")


def setting(name, kind=float):
    if name not in settings:
        failures.append(f"settings: {name} is not set")
        return kind()
    return kind(settings[name])


# library views
sizes = {}
classes = {}
directions = collections.defaultdict(dict)
lefs = [f"{arguments.platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lefs += glob.glob(f"{arguments.platform}/lef/fakeram*.lef")
for lef in lefs:
    macro = pin = None
    for line in open(lef, errors="replace"):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, pin = words[1], None
        elif words[0] == "CLASS" and macro and pin is None:
            classes[macro] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            directions[macro][pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None

# design
text = open(arguments.def_file).read()
unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def section(name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


die = [(int(x) / unit, int(y) / unit) for x, y in
       re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text).group(1))]
if len(die) == 2:
    (x1, y1), (x2, y2) = die
    die = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
xs = sorted({x for x, _ in die})
ys = sorted({y for _, y in die})
width, height = xs[-1] - xs[0], ys[-1] - ys[0]

components = {}
for name, master, status, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section("COMPONENTS"), re.M):
    components[name.replace("\\", "")] = (master, int(x) / unit, int(y) / unit, orient)
unplaced = len(re.findall(r"^\s*- \S+ \S+ ;", section("COMPONENTS"), re.M))
check(unplaced == 0, f"placement: {unplaced} components without a place")


def box(name):
    master, x, y, orient = components[name]
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return (x, y, x + w, y + h)


# outline
check(len(die) == 6 and len(xs) == 3 and len(ys) == 3,
      f"outline: an L of six vertices ({len(die)} found)")
if len(die) == 6:
    notch_x, notch_y = xs[1], ys[1]
    inside_corner = (notch_x, notch_y) in die and (xs[2], ys[2]) not in die
    check(inside_corner, f"outline: notch at the northeast corner, inner corner at ({notch_x:.2f}, {notch_y:.2f})")
    grid = setting("die_grid")
    notch_width = (xs[2] - notch_x) / width
    notch_height = (ys[2] - notch_y) / height
    check(abs(notch_width - NOTCH_WIDTH_SHARE) <= grid / width + 1e-6,
          f"outline: notch {notch_width:.3f} of the width (target {NOTCH_WIDTH_SHARE})")
    check(abs(notch_height - NOTCH_HEIGHT_SHARE) <= grid / height + 1e-6,
          f"outline: notch {notch_height:.3f} of the height (target {NOTCH_HEIGHT_SHARE})")
    check(abs(height / width - ASPECT_RATIO) <= 0.02,
          f"outline: box {width:.2f} x {height:.2f} um, aspect {height / width:.3f} (target {ASPECT_RATIO})")
    l_area = width * height - (xs[2] - notch_x) * (ys[2] - notch_y)
else:
    notch_x, notch_y, l_area = xs[-1], ys[-1], width * height

# settings against the targets
check(abs(setting("utilization") - STARTING_UTILIZATION) < 1e-9,
      f"settings: starting utilization {setting('utilization')} (target {STARTING_UTILIZATION})")
check(abs(setting("notch_width_share") - NOTCH_WIDTH_SHARE) < 1e-9 and
      abs(setting("notch_height_share") - NOTCH_HEIGHT_SHARE) < 1e-9,
      f"settings: notch {setting('notch_width_share')} x {setting('notch_height_share')}")
check(abs(setting("aspect_ratio") - ASPECT_RATIO) < 1e-9, f"settings: aspect ratio {setting('aspect_ratio')}")
layers = [int(layer) for layer in re.findall(r"M(\d+)", settings.get("signal_layers", ""))]
check(len(layers) == 2 and layers[0] >= 1 and layers[1] <= TOP_SIGNAL_LAYER,
      f"settings: signal layers {settings.get('signal_layers')} (M1 to M{TOP_SIGNAL_LAYER})")
for name in ("horizontal_pin_layer", "vertical_pin_layer"):
    layer = int(re.sub(r"\D", "", settings.get(name, "M99")))
    check(layer <= TOP_SIGNAL_LAYER, f"settings: {name} {settings.get(name)}")
chains = setting("scan_chains", int)
check(setting("max_chain_length", int) <= MAX_CHAIN_LENGTH,
      f"settings: at most {settings.get('max_chain_length')} flops a chain (limit {MAX_CHAIN_LENGTH})")

# utilization over the L
cell_area = macro_area = 0.0
flops = []
for name, (master, x, y, orient) in components.items():
    w, h = sizes.get(master, (0.0, 0.0))
    if master.startswith(("FILLER", "DECAP")):
        continue
    if classes.get(master, "").startswith("BLOCK"):
        macro_area += w * h
    else:
        cell_area += w * h
    if master.startswith(("DFF", "SDF")):
        flops.append(name)
utilization = (cell_area + macro_area) / l_area
check(STARTING_UTILIZATION - 0.01 <= utilization <= arguments.max_utilization,
      f"utilization over the L: {100 * utilization:.1f}% of {l_area:.0f} um2 "
      f"(cells {cell_area:.0f}, macros {macro_area:.0f}; from {100 * STARTING_UTILIZATION:.0f}% "
      f"to {100 * arguments.max_utilization:.0f}%)")

# macros: region, edge and orientation
margin = setting("core_margin")
halo = setting("macro_halo")
channel = setting("bank_channel")
banks = {}
schedule = None
for name, (master, x, y, orient) in components.items():
    if master == "fakeram_256x64":
        found = re.search(r"g_bank\[(\d+)\]", name)
        if found:
            banks[int(found.group(1))] = name
    elif master == "fakeram7_256x32":
        schedule = name
check(sorted(banks) == list(range(8)), f"macros: match banks {sorted(banks)}")
check(schedule is not None, "macros: schedule memory found")
pins_east = {"FN", "S"}
north = (0, 4, 1, 5)
east = (2, 6, 3, 7)
if sorted(banks) == list(range(8)):
    for bank in north:
        x1, y1, x2, y2 = box(banks[bank])
        check(x2 <= notch_x - margin + 1e-6 and y1 >= notch_y and abs(y2 - (height - margin)) < 0.3,
              f"macros: bank {bank} in the north arm on the north edge ({x1:.2f}, {y1:.2f})")
    for bank in east:
        x1, y1, x2, y2 = box(banks[bank])
        check(x1 >= notch_x and y2 <= notch_y - margin + 1e-6,
              f"macros: bank {bank} in the east arm ({x1:.2f}, {y1:.2f})")
    for west_bank, east_bank in ((0, 4), (1, 5), (6, 2), (7, 3)):
        a = box(banks[west_bank])
        b = box(banks[east_bank])
        facing = components[banks[west_bank]][3] in pins_east and components[banks[east_bank]][3] not in pins_east
        gap = b[0] - a[2]
        check(facing and abs(a[1] - b[1]) < 1e-6 and abs(gap - channel) <= 0.06,
              f"macros: banks {west_bank} and {east_bank} face each other across {gap:.2f} um "
              f"({components[banks[west_bank]][3]}, {components[banks[east_bank]][3]})")
    for bank in (2, 3):
        check(abs(box(banks[bank])[2] - (width - margin)) < 0.06, f"macros: bank {bank} on the east edge")
    for bank, ram in sorted(banks.items()):
        x1, y1, x2, y2 = box(ram)
        edge = x2 if components[ram][3] in pins_east else x1
        prefix = f"u_core.g_bank[{bank}].u_bank."
        far = [name for name in flops if name.startswith(prefix) and
               (abs((box(name)[0] + box(name)[2]) / 2 - edge) > channel / 2 or not y1 <= box(name)[1] < y2)]
        check(not far, f"macros: bank {bank} read registers within {channel / 2} um of its pins "
                       f"({len(far)} further)")
if schedule:
    x1, y1, x2, y2 = box(schedule)
    check(abs(x1 - margin) < 0.06 and x2 <= notch_x and y2 <= notch_y and components[schedule][3] in pins_east,
          f"macros: schedule memory on the hub's west edge, pins east ({x1:.2f}, {y1:.2f}, "
          f"{components[schedule][3]})")

# keep-outs: halos around macros and the corner channel
macro_boxes = [box(name) for name, value in components.items() if classes.get(value[0], "").startswith("BLOCK")]
intruders = []
for name, (master, x, y, orient) in components.items():
    kind = classes.get(master, "")
    if kind.startswith("BLOCK") or "WELLTAP" in kind or "ENDCAP" in kind or master.startswith("TAPCELL"):
        continue
    x1, y1, x2, y2 = box(name)
    for a1, b1, a2, b2 in macro_boxes:
        if x1 < a2 + halo - 1e-6 and a1 - halo + 1e-6 < x2 and y1 < b2 + halo - 1e-6 and b1 - halo + 1e-6 < y2:
            intruders.append(name)
            break
check(not intruders, f"keep-outs: {len(intruders)} cells within {halo} um of a macro "
                     f"{' '.join(intruders[:3])}")
blockages = [tuple(int(value) / unit for value in found) for found in re.findall(
    r"- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES"))]
reach = margin + EDGE_REACH
near_corner = [b for b in blockages if b[0] - reach <= notch_x <= b[2] + reach and b[1] - reach <= notch_y <= b[3] + reach]
check(len(near_corner) == 2, f"keep-outs: {len(near_corner)} soft blockages along the arm boundaries at the inner corner")
outside = []
for name, (master, x, y, orient) in components.items():
    x1, y1, x2, y2 = box(name)
    if x1 < margin - 1e-6 or y1 < margin - 1e-6 or x2 > width - margin + 1e-6 or y2 > height - margin + 1e-6 or \
            (x2 > notch_x - margin + 1e-6 and y2 > notch_y - margin + 1e-6):
        outside.append(name)
check(not outside, f"keep-outs: {len(outside)} components outside the L core {' '.join(outside[:3])}")

# pins
pins = {}
port_directions = {}
for found in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section("PINS"), re.S | re.M):
    name, body = found.group(1), found.group(3)
    direction = re.search(r"DIRECTION (\w+)", body)
    port_directions[name.replace("\\", "")] = direction.group(1) if direction else ""
    layers_used = re.findall(r"\+ LAYER M(\d+)", body)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
    pins[name.replace("\\", "")] = (
        [int(layer) for layer in layers_used],
        (int(place.group(1)) / unit, int(place.group(2)) / unit) if place else None,
        "USE POWER" in body or "USE GROUND" in body)


def side_of(point):
    x, y = point
    if y <= EDGE_REACH:
        return "south"
    if x <= EDGE_REACH:
        return "west"
    if y >= height - EDGE_REACH:
        return "north"
    if x >= width - EDGE_REACH:
        return "east"
    if abs(x - notch_x) <= EDGE_REACH and y >= notch_y and abs(y - notch_y) <= CORNER_REACH:
        return "notch"
    if abs(y - notch_y) <= EDGE_REACH and x >= notch_x and abs(x - notch_x) <= CORNER_REACH:
        return "notch"
    return "inside"


wanted = [
    (r"match_", "notch"),
    (r"result_", "south"),
    (r"reg_", "south"),
    (r"(core_clk|core_rst_n)$", "south"),
    (r"scan_", "west"),
]
misplaced = []
layer_faults = []
for name, (used, point, supply) in sorted(pins.items()):
    if supply:
        if not used or max(used) != SUPPLY_PIN_LAYER:
            layer_faults.append(name)
        continue
    if point is None or not used or max(used) > TOP_SIGNAL_LAYER:
        layer_faults.append(name)
        continue
    for pattern, side in wanted:
        if re.match(pattern, name):
            if side_of(point) != side:
                misplaced.append(f"{name} ({side_of(point)}, not {side})")
            break
    else:
        misplaced.append(f"{name} (no side assigned)")
check(not misplaced, f"pins: {len(pins)} on their sides {' '.join(misplaced[:4])}")
check(not layer_faults, f"pins: signals on M{TOP_SIGNAL_LAYER} or below, supplies on M{SUPPLY_PIN_LAYER} "
                        f"{' '.join(layer_faults[:4])}")

# routed signal wires
high = set()
for found in re.finditer(r"^\s*- (\S+)(.*?);", section("NETS"), re.S | re.M):
    for layer in re.findall(r"(?:ROUTED|NEW) M(\d+)", found.group(2)):
        if int(layer) > TOP_SIGNAL_LAYER:
            high.add(found.group(1))
check(not high, f"routing: no signal wire above M{TOP_SIGNAL_LAYER} {' '.join(sorted(high)[:3])}")

# scan chains
drivers = {}
loads = collections.defaultdict(list)
connections = collections.defaultdict(dict)
for found in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+(?: \+ SYNTHESIZED)? \))*)", section("NETS"), re.M):
    net = found.group(1).replace("\\", "")
    for instance, pin in re.findall(r"\( (\S+) (\S+)", found.group(2)):
        instance = instance.replace("\\", "")
        if instance == "PIN":
            pin = pin.replace("\\", "")
            if port_directions.get(pin) == "INPUT":
                drivers[net] = ("PIN", pin)
            else:
                loads[net].append(("PIN", pin))
            continue
        connections[instance][pin] = net
        master = components.get(instance, ("",))[0]
        if directions.get(master, {}).get(pin) == "OUTPUT":
            drivers[net] = (instance, pin)
        else:
            loads[net].append((instance, pin))

# Spare flops (release 1.3) stand outside the chains with SE, SI and D tied low
# until a metal-only change wires them in; make spares-check holds them to that
# (integration notes, section Spare cells).
# A used spare, with SE off its tie net, is checked as any other scan flop.
spare_flops = [name for name in flops if name.startswith("spare_") and components[name][0].startswith("SDF")
               and re.fullmatch(r"spare_\w+_tie_\d+", connections[name].get("SE", ""))]
if spare_flops:
    notes.append(f"scan: {len(spare_flops)} spare flops (spare_*) are left out of the chain and enable checks")
scan_flops = [name for name in flops if components[name][0].startswith("SDF") and name not in spare_flops]
synchronizers = settings.get("synchronizer_flops", "").split()
kept = [name for name in flops if not components[name][0].startswith("SDF") and
        any(fnmatch.fnmatchcase(name, pattern) for pattern in synchronizers)]
plain = [name for name in flops if not components[name][0].startswith(("SDF", "DFFASR")) and name not in kept]
check(not plain, f"scan: every register but the synchronizers is a scan flop ({len(plain)} plain, "
                 f"{' '.join(plain[:3])}; {len(kept)} synchronizer flops kept)")


def through_buffers(net, steps=0):
    while net in drivers and drivers[net][0] != "PIN":
        instance, pin = drivers[net]
        master = components[instance][0]
        if master.startswith(BUFFERS):
            net = connections[instance].get("A")
        elif master.startswith("ICG"):
            net = connections[instance].get("CLK")
        else:
            return None
        steps += 1
        if steps > 64 or net is None:
            return None
    return drivers.get(net, (None, None))[1]


enable_roots = collections.Counter(through_buffers(connections[name].get("SE")) for name in scan_flops)
check(set(enable_roots) == {"scan_en"}, f"scan: every scan enable reaches scan_en through buffers ({dict(enable_roots)})")



def source_net(net):
    inverted = False
    while net in drivers and drivers[net][0] != "PIN":
        master = components[drivers[net][0]][0]
        if master.startswith("TIEHI"):
            return ("1", inverted)
        if master.startswith("TIELO"):
            return ("0", inverted)
        if not master.startswith(BUFFERS):
            break
        inverted ^= "INV" in master
        net = connections[drivers[net][0]].get("A")
    return (net, inverted)




def chain_loads(net):
    found = []
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            elif pin == "SI" and instance in connections:
                found.append((instance, pin))
            elif pin == "A" and components[instance][0].startswith(BUFFERS):
                frontier.append(connections[instance].get("Y"))
    return found


heads = {}
for port, direction in port_directions.items():
    if port.startswith("scan_in") and direction == "INPUT":
        net = next((net for net, driver in drivers.items() if driver == ("PIN", port)), None)
        firsts = [instance for instance, pin in chain_loads(net) if instance != "PIN"]
        if firsts:
            heads[port] = firsts
if not heads:
    notes.append(f"scan: {len(scan_flops)} scan flops, chains not stitched yet (no scan input drives a chain)")
else:
    check(len(heads) == chains and all(len(firsts) == 1 for firsts in heads.values()),
          f"scan: {len(heads)} chains start at scan_in, one flop each (target {chains})")
    members = set()
    for port, firsts in sorted(heads.items()):
        name = firsts[0]
        length = 0
        domains = set()
        ends = None
        while name and length <= len(scan_flops):
            members.add(name)
            length += 1
            domains.add(through_buffers(connections[name].get("CLK")))
            nexts = chain_loads(connections[name].get("QN"))
            if len(nexts) != 1:
                break
            instance, pin = nexts[0]
            if instance == "PIN":
                ends = pin
                break
            name = instance
        check(ends is not None and length <= MAX_CHAIN_LENGTH and len(domains) == 1,
              f"scan: chain from {port} holds {length} flops of {' '.join(sorted(str(d) for d in domains))}, "
              f"ends at {ends}")
    missing = [name for name in scan_flops if name not in members]
    check(not missing, f"scan: every scan flop is on a chain ({len(missing)} missing {' '.join(missing[:3])})")

for message in notes:
    print("ok    " + message)
for message in failures:
    print("FAIL  " + message)
print(f"{len(notes)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
