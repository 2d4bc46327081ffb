import collections
import math
import os
import re
import statistics

from openroad import Design, Tech

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["UNITPIC_DEF"]
out_dir = os.environ["UNITPIC_DIR"]
os.makedirs(out_dir, exist_ok=True)

tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for vt in ("R", "L", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
for macro in os.environ["MACROS"].split():
    tech.readLef(f"{platform}/lef/{macro}.lef")
design = Design(tech)
design.readDef(def_file)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()

# the notch's inner corner and the arm boundaries through it
die = [(point.getX() / micron, point.getY() / micron) for point in block.getDieAreaPolygon().getPoints()]
inner_x = sorted({x for x, _ in die})[1]
inner_y = sorted({y for _, y in die})[1]

CORE_UNITS = re.compile(r"u_core\.u_(ingest|sched|sampler|gather|solver|broadcast|seq|feed|tree|control|regs|result)\.")
REPAIR_PREFIXES = ("hold", "rebuffer", "load_slew", "scan_in_buffer")
SEQUENTIAL = re.compile(r"(SDF|DFF|ICG|DHL|DLL|ASYNC)")
SKIPPED_PINS = {"CLK", "SE", "SI", "RESETN", "SETN", "clk"}


def unit_of(name):
    found = re.match(r"u_core\.g_lane\[(\d+)\]\.", name)
    if found:
        return "lane" + found.group(1)
    found = CORE_UNITS.match(name)
    if found:
        return found.group(1)
    if re.match(r"u_core\.g_bank\[\d+\]\.", name):
        return "bank"
    if re.match(r"u_regport(_core)?\.|u_\w*reset\w*\.", name):
        return "regport"
    return None


def kind_of(name, master):
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(("TAPCELL", "DECAP", "FILL")):
        return "fill"
    if name.startswith("clkbuf_") or name.endswith("_clock_buffer"):
        return "clock"
    if master.getType() == "BLOCK":
        return "macro"
    if unit_of(name):
        return "register" if SEQUENTIAL.match(master.getName()) else "named"
    if name.startswith(REPAIR_PREFIXES) or name.endswith("_port_buffer"):
        return "repair"
    return "logic"


names, kinds, boxes, label = {}, {}, {}, {}
for inst in block.getInsts():
    key = inst.getId()
    name = inst.getName().replace("\\", "")
    box = inst.getBBox()
    names[key] = name
    kinds[key] = kind_of(name, inst.getMaster())
    boxes[key] = (box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron)
    if kinds[key] in ("register", "named", "macro"):
        label[key] = unit_of(name)

# connectivity over data pins only; clock, scan and asynchronous pins are left out
fanout = collections.defaultdict(list)
fanin = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    drivers, sinks = [], []
    for iterm in net.getITerms():
        key = iterm.getInst().getId()
        if kinds[key] in ("fill", "clock"):
            continue
        if iterm.isOutputSignal():
            drivers.append(key)
        elif iterm.isInputSignal() and iterm.getMTerm().getName() not in SKIPPED_PINS:
            sinks.append(key)
    for driver in drivers:
        fanout[driver].extend(sinks)
        for sink in sinks:
            fanin[sink].append(driver)

UNIT_ORDER = ["ingest", "bank", "sched", "sampler", "gather", "solver", "broadcast", "seq", "feed",
              "lane0", "lane1", "lane2", "lane3", "lane4", "lane5", "tree", "control", "regs", "result", "regport"]


def vote(neighbours):
    counts = collections.Counter(label[key] for key in neighbours if key in label)
    if not counts:
        return None
    return max(counts, key=lambda unit: (counts[unit], -UNIT_ORDER.index(unit)))


# a cell takes the unit of the labelled cells that its output reaches, nearest first, then of its drivers
how = {key: "name" for key in label}
for direction, graph in (("fanout", fanout), ("fanin", fanin)):
    open_cells = [key for key, kind in kinds.items() if kind in ("logic", "repair") and key not in label]
    while open_cells:
        found = {}
        for key in open_cells:
            unit = vote(graph[key])
            if unit:
                found[key] = unit
        if not found:
            break
        label.update(found)
        how.update((key, direction) for key in found)
        open_cells = [key for key in open_cells if key not in found]

with open(f"{out_dir}/cells.tsv", "w") as table:
    table.write("kind\tunit\thow\tx0\ty0\tx1\ty1\tname\n")
    for key, kind in kinds.items():
        x0, y0, x1, y1 = boxes[key]
        name = names[key] if kind in ("macro", "register") else ""
        table.write(f"{kind}\t{label.get(key, '-')}\t{how.get(key, '-')}\t{x0:.3f}\t{y0:.3f}\t{x1:.3f}\t{y1:.3f}\t{name}\n")

with open(f"{out_dir}/die.tsv", "w") as table:
    table.write("".join(f"{x:.3f}\t{y:.3f}\n" for x, y in die))

with open(f"{out_dir}/pins.tsv", "w") as table:
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                table.write(f"{bterm.getName()}\t{box.getTechLayer().getName()}\t{box.xMin() / micron:.3f}\t"
                            f"{box.yMin() / micron:.3f}\t{box.xMax() / micron:.3f}\t{box.yMax() / micron:.3f}\n")

with open(f"{out_dir}/mesh.tsv", "w") as table:
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() not in ("M8", "M9"):
                    continue
                table.write(f"{net.getName()}\t{wire.getTechLayer().getName()}\t{wire.xMin() / micron:.3f}\t"
                            f"{wire.yMin() / micron:.3f}\t{wire.xMax() / micron:.3f}\t{wire.yMax() / micron:.3f}\n")


# placement of each unit against the plan's regions
def centre(key):
    x0, y0, x1, y1 = boxes[key]
    return (x0 + x1) / 2, (y0 + y1) / 2


def region(x, y):
    if y > inner_y:
        return "north"
    if x > inner_x:
        return "east"
    return "hub"


def core_box(points, share=0.9):
    middle_x = statistics.median(x for x, _ in points)
    middle_y = statistics.median(y for _, y in points)
    nearest = sorted(points, key=lambda point: math.hypot(point[0] - middle_x, point[1] - middle_y))
    kept = nearest[:max(1, round(share * len(points)))]
    return min(x for x, _ in kept), min(y for _, y in kept), max(x for x, _ in kept), max(y for _, y in kept)


members = collections.defaultdict(list)
for key, unit in label.items():
    if kinds[key] in ("register", "named", "logic"):
        members[unit].append(key)

with open(f"{out_dir}/units.rpt", "w") as report:
    logic = [key for key, kind in kinds.items() if kind not in ("fill", "clock", "macro")]
    counts = collections.Counter(how.get(key, "none") for key in logic)
    report.write(f"standard cells outside fill, taps and clock tree: {len(logic)}\n")
    for method in ("name", "fanout", "fanin", "none"):
        report.write(f"  {method:7} {counts[method]:7d} ({100 * counts[method] / len(logic):.1f}%)\n")
    repair = [key for key in logic if kinds[key] == "repair"]
    report.write(f"  of which repair buffers {len(repair)}\n\n")
    report.write(f"{'unit':10}{'cells':>7}{'regs':>7}{'hub':>6}{'north':>6}{'east':>6}"
                 f"{'centroid x, y':>18}   90% box x0, y0 - x1, y1\n")
    for unit in UNIT_ORDER:
        if unit not in members:
            continue
        points = [centre(key) for key in members[unit]]
        registers = sum(kinds[key] == "register" for key in members[unit])
        shares = collections.Counter(region(x, y) for x, y in points)
        mean_x = sum(x for x, _ in points) / len(points)
        mean_y = sum(y for _, y in points) / len(points)
        x0, y0, x1, y1 = core_box(points)
        report.write(f"{unit:10}{len(points):7d}{registers:7d}"
                     + "".join(f"{100 * shares[part] / len(points):6.0f}" for part in ("hub", "north", "east"))
                     + f"{mean_x:9.1f},{mean_y:7.1f}   {x0:6.1f},{y0:6.1f} - {x1:6.1f},{y1:6.1f}\n")


# register-to-register links of the buses that cross at the inner corner
REGISTER_SETS = {
    "lane products": r"u_core\.g_lane\[(\d+)\]\.u_lane\.prod\[",
    "arm sums": r"u_core\.u_tree\.(north|east)_sum\[",
    "transport": r"u_core\.u_tree\.(north|east)_far\[",
    "hub sum": r"u_core\.u_tree\.hub_sum\[",
    "accumulators": r"u_core\.u_tree\.g_acc\[",
    "current hypothesis": r"u_core\.u_broadcast\.current\[",
    "arm copies": r"u_core\.u_broadcast\.(north|east)\[",
    "lane hypothesis": r"u_core\.g_lane\[(\d+)\]\.u_lane\.hyp_q\[",
    "bank read data": r"u_core\.g_bank\[(\d+)\]\.u_bank\.rd_data\[",
    "gather arm": r"u_core\.u_gather\.g_arm\[(\d+)\]\.data\[",
    "solver slots": r"u_core\.u_solver\.g_slot\[\d+\]\.value\[",
}
LINKS = [
    ("lane products", "arm sums", "driver"),
    ("arm sums", "transport", "driver"),
    ("transport", "hub sum", "driver"),
    ("hub sum", "accumulators", "driver"),
    ("current hypothesis", "arm copies", "sink"),
    ("arm copies", "lane hypothesis", "sink"),
    ("bank read data", "gather arm", "sink"),
    ("gather arm", "solver slots", "driver"),
]


def part_of(set_name, name):
    found = re.match(REGISTER_SETS[set_name], name)
    if not found:
        return None
    if not found.groups():
        return ""
    part = found.group(1)
    if set_name.startswith("lane"):
        return f"lane {part}"
    if set_name == "bank read data":
        return f"bank {part}"
    if set_name == "gather arm":
        return ("north", "east")[int(part)]
    return part


members_of_set = collections.defaultdict(list)
for key, kind in kinds.items():
    if kind == "register":
        for set_name in REGISTER_SETS:
            part = part_of(set_name, names[key])
            if part is not None:
                members_of_set[set_name].append((key, part))


def links(drivers, sinks, limit=20000):
    wanted = {key: part for key, part in sinks}
    found = []
    for driver, driver_part in drivers:
        seen = {driver}
        frontier = [driver]
        while frontier and len(seen) < limit:
            following = []
            for key in frontier:
                for sink in fanout[key]:
                    if sink in seen:
                        continue
                    seen.add(sink)
                    if kinds[sink] == "register":
                        if sink in wanted:
                            found.append((driver, driver_part, sink, wanted[sink]))
                    elif kinds[sink] in ("logic", "repair", "named"):
                        following.append(sink)
            frontier = following
    return found


def corner_reach(x, y):
    return abs(x - inner_x) + abs(y - inner_y)


def corner_distance(start, end):
    (ax, ay), (bx, by) = start, end
    length = (bx - ax) ** 2 + (by - ay) ** 2
    along = 0.0 if not length else max(0.0, min(1.0, ((inner_x - ax) * (bx - ax) + (inner_y - ay) * (by - ay)) / length))
    return math.hypot(ax + along * (bx - ax) - inner_x, ay + along * (by - ay) - inner_y)


with open(f"{out_dir}/paths.rpt", "w") as report:
    report.write(f"inner corner ({inner_x:.2f}, {inner_y:.2f}); distances in um, Manhattan between register centres\n\n")
    report.write(f"{'registers':28}{'count':>7}{'centroid x, y':>17}{'to corner':>11}  region\n")
    for set_name, entries in members_of_set.items():
        parts = collections.defaultdict(list)
        for key, part in entries:
            parts[part].append(centre(key))
        for part, points in sorted(parts.items()):
            mean_x = sum(x for x, _ in points) / len(points)
            mean_y = sum(y for _, y in points) / len(points)
            reach = statistics.median(corner_reach(x, y) for x, y in points)
            shares = collections.Counter(region(x, y) for x, y in points)
            where = ", ".join(f"{part_name} {100 * count / len(points):.0f}%" for part_name, count in shares.most_common())
            report.write(f"{(set_name + ' ' + part).strip():28}{len(points):7d}{mean_x:9.1f},{mean_y:7.1f}{reach:11.1f}  {where}\n")

    report.write("\npairs: every driver and sink register joined through logic; corner: median distance of drivers\n"
                 "and sinks from the corner; line: median distance from the corner to the line between them\n\n")
    report.write(f"{'link':46}{'pairs':>7}{'median':>8}{'max':>8}{'driver':>8}{'sink':>8}{'line':>8}\n")
    for driver_set, sink_set, split in LINKS:
        by_part = collections.defaultdict(list)
        for driver, driver_part, sink, sink_part in links(members_of_set[driver_set], members_of_set[sink_set]):
            by_part[driver_part if split == "driver" else sink_part].append((driver, sink))
        if not by_part:
            report.write(f"{driver_set + ' to ' + sink_set:46}{0:7d}\n")
        for part, pairs in sorted(by_part.items()):
            ends = [(centre(driver), centre(sink)) for driver, sink in pairs]
            spans = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in ends]
            starts = [corner_reach(*a) for a, _ in ends]
            stops = [corner_reach(*b) for _, b in ends]
            lines = [corner_distance(a, b) for a, b in ends]
            title = f"{driver_set} to {sink_set}" + (f", {part}" if part else "")
            report.write(f"{title:46}{len(pairs):7d}{statistics.median(spans):8.1f}{max(spans):8.1f}"
                         f"{statistics.median(starts):8.1f}{statistics.median(stops):8.1f}{statistics.median(lines):8.1f}\n")
