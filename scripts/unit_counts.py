#!/usr/bin/env python3
"""Cells, flops, clock gates and cell area by unit, from a netlist that keeps the unit modules."""
import collections
import glob
import os
import re
import sys

netlist, top = sys.argv[1], sys.argv[2]
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

area = {}
for lef in glob.glob(f"{platform}/lef/asap7sc7p5t_28_*.lef"):
    name = None
    for line in open(lef, errors="replace"):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            area[name] = float(words[1]) * float(words[3])

instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
contents = collections.defaultdict(list)
module = None
for line in open(netlist):
    if line.startswith("module "):
        module = line.split()[1].split("(")[0]
    elif line.startswith("endmodule"):
        module = None
    elif module:
        found = instance.match(line)
        if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            contents[module].append((found.group(1), found.group(2).lstrip("\\")))


def kind_of(master):
    if master.startswith(("DFF", "SDF")):
        return "flops"
    if master.startswith("ICG"):
        return "gates"
    if master.startswith("fakeram"):
        return "macros"
    return "logic"


totals = {}


def add_leaf(row, master):
    kind = kind_of(master)
    row[kind] += 1
    if kind != "macros":
        row["cells"] += 1
        row["area"] += area.get(master, 0.0)
        row["vt_" + master.rsplit("_", 1)[-1]] += 1



def count(module_name):
    if module_name in totals:
        return totals[module_name]
    row = collections.Counter()
    for master, name in contents[module_name]:
        if master in contents:
            row.update(count(master))
            continue
        add_leaf(row, master)
    totals[module_name] = row
    return row


units = {}
glue = collections.Counter()


# the core's own instances are the units; its glue logic joins the top's
for master, name in contents[top]:
    if master.startswith("hge_core"):
        for inner_master, inner_name in contents[master]:
            if inner_master in contents:
                units[inner_name] = count(inner_master)
            else:
                add_leaf(glue, inner_master)
    elif master in contents:
        units[name] = count(master)
    else:
        add_leaf(glue, master)
units["(top and core glue)"] = glue

groups = collections.defaultdict(collections.Counter)
for name, row in units.items():
    key = re.sub(r"\[\d+\]", "[*]", name)
    groups[key].update(row)
    groups[key]["instances"] += 1

total = collections.Counter()
for row in units.values():
    total.update(row)

columns = ("cells", "flops", "gates", "macros", "area")


def line(label, row):
    return f"{label:<34}" + "".join(f"{row[c]:>10.1f}" if c == "area" else f"{row[c]:>10}" for c in columns)


print(f"{'unit':<34}" + "".join(f"{c:>10}" for c in columns))
for key in sorted(groups):
    row = groups[key]
    label = f"{key} (x{row['instances']})" if row["instances"] > 1 else key
    print(line(label, row))
print(line("total", total))
print()
vt = {key[3:]: value for key, value in total.items() if key.startswith("vt_")}
cells = max(1, sum(vt.values()))
print("threshold voltage  " + "  ".join(f"{key} {vt[key]} ({100.0 * vt[key] / cells:.1f}%)" for key in sorted(vt)))
