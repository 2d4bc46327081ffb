#!/usr/bin/env python3
"""Group the failing endpoints of a path report by unit and register group: count, worst slack, stages."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("paths")
parser.add_argument("--title", default="")
args = parser.parse_args()

text = open(args.paths).read()
blocks = re.split(r"\n(?=Startpoint: )", text)
groups = {}
seen = 0
ends = set()
for block in blocks:
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((VIOLATED|MET)\)", block, re.M)
    if not (start and end):
        continue
    if not slack:
        sys.exit(f"endpoint_groups: no slack line for {end.group(1)}")
    if end.group(1) in ends:
        continue
    ends.add(end.group(1))
    seen += 1
    data = block.split("data arrival time")[0]
    outputs = re.findall(r"^\s+[-\d.]+\s+[-\d.]+\s+[\^v]\s+(\S+)/(Y|QN|Q|CON|SN|GCLK|rd_out\[\d+\])\s", data, re.M)
    stages = len(outputs)
    name = end.group(1)
    if "/" in name:
        name = name.rsplit("/", 1)[0]
    name = re.sub(r"\$_\w+$", "", name)
    parts = name.split(".")
    register = re.sub(r"\[\d+\]$", "", parts[-1])
    unit = ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]) or "(top)"
    key = (unit, register)
    entry = groups.setdefault(key, [0, 0.0, 0])
    entry[0] += 1
    value = float(slack.group(1))
    if entry[0] == 1 or value < entry[1]:
        entry[1] = value
        entry[2] = stages
if seen == 0 and "No paths found" not in text and text.strip():
    sys.exit("endpoint_groups: no path read")
print(args.title)
print(f"{'unit':44} {'register group':28} {'ends':>5} {'worst ps':>9} {'stages':>6}")
for (unit, register), (count, worst, stages) in sorted(groups.items(), key=lambda item: item[1][1]):
    print(f"{unit:44} {register:28} {count:5d} {worst:9.1f} {stages:6d}")
print(f"{seen} endpoints in {len(groups)} groups")
