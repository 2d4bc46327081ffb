#!/usr/bin/env python3
"""Share of SLVT among the standard cells of a placed or routed DEF; fails above 32%."""
import argparse
import collections
import re
import sys

MAX_SHARE = 0.32
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not components:
    sys.exit(f"{arguments.def_file}: no COMPONENTS section")

flavors = collections.Counter()
for master in re.findall(r"^\s*- \S+ (\S+)", components.group(1), re.M):
    found = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL|SRAM)", master)
    if not found or found.group(1).startswith(PHYSICAL):
        continue
    flavors[found.group(2)] += 1

cells = sum(flavors.values())
if not cells:
    sys.exit(f"{arguments.def_file}: no standard cells")
share = flavors["SL"] / cells
for flavor in ("R", "L", "SL", "SRAM"):
    if flavors[flavor]:
        print(f"{flavor:5} {flavors[flavor]:7d} cells {100 * flavors[flavor] / cells:5.1f}%")
verdict = "ok" if share <= MAX_SHARE else "FAIL"
print(f"{verdict:5} SLVT {100 * share:.1f}% of {cells} cells (at most {100 * MAX_SHARE:.0f}%)")
sys.exit(0 if share <= MAX_SHARE else 1)
