#!/usr/bin/env python3
"""Share of SLVT among the standard cells of a placed or routed DEF; fails above 32%, or above a plan given."""
import argparse
import collections
import re
import sys

MAX_SHARE = 0.32
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--plan", type=float, help="planned share in percent, below the limit")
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
bound = min(MAX_SHARE, arguments.plan / 100) if arguments.plan is not None else MAX_SHARE
verdict = "ok" if share <= bound else "FAIL"
print(f"{verdict:5} SLVT {100 * share:.1f}% of {cells} cells (at most {100 * bound:g}%"
      f"{', the plan' if bound < MAX_SHARE else ''})")
sys.exit(0 if share <= bound else 1)
