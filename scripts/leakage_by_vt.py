#!/usr/bin/env python3
"""Sum the leakage of a per-instance power report by threshold voltage, with the cells' flavors from the DEF; taps, fillers and decaps count apart."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("def_file")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not components:
    sys.exit(f"{arguments.def_file}: no COMPONENTS section")
masters = {name.replace("\\", ""): master
           for name, master in re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M)}

leakage = collections.Counter()
cells = collections.Counter()
rows = 0
for line in open(arguments.report):
    found = re.match(r"^\s*([-+.\deE]+)\s+([-+.\deE]+)\s+([-+.\deE]+)\s+([-+.\deE]+)\s+(\S+)$", line)
    if not found:
        continue
    name = found.group(5).replace("\\", "")
    if name not in masters:
        sys.exit(f"{arguments.report}: instance {name} is not in {arguments.def_file}")
    flavor = re.search(r"_ASAP7_75t_(R|L|SL)$", masters[name])
    if masters[name].startswith(("TAPCELL", "FILLER", "DECAP")):
        group = "fill"
    else:
        group = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[flavor.group(1)] if flavor else "SRAM"
    leakage[group] += float(found.group(3))
    cells[group] += 1
    rows += 1
if rows == 0:
    sys.exit(f"{arguments.report}: no instance rows")
total = sum(leakage.values())
for group in ("RVT", "LVT", "SLVT", "SRAM", "fill"):
    print(f"{group:5} {cells[group]:7d} instances {1e3 * leakage[group]:9.4f} mW {100 * leakage[group] / total:5.1f}%")
print(f"total {rows:7d} instances {1e3 * total:9.4f} mW of leakage")
