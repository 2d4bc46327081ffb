#!/usr/bin/env python3
"""Summary of the paths in a report of scripts/worst_paths.tcl, one line a path."""

import argparse
import re
import sys

ROW = re.compile(r"^\s*(\d+)?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])?\s*(.*)$")


def paths(lines):
    group = None
    block = []
    for line in lines:
        if line.startswith("GROUP "):
            group = line.split()[1:]
            continue
        if line.startswith("Startpoint:"):
            block = [line]
            continue
        if block:
            block.append(line)
            if "slack (" in line:
                yield group, block
                block = []


def summary(group, block):
    start = block[0].split(":", 1)[1].strip().split(" (")[0]
    end = next(line for line in block if line.startswith("Endpoint:")).split(":", 1)[1].strip().split(" (")[0]
    rows = []
    for line in block:
        match = ROW.match(line)
        if match:
            rows.append((match.group(1), float(match.group(2)), match.group(5).strip()))
        if "data arrival time" in line:
            break
    first = None
    for index, (_, _, text) in enumerate(rows):
        if text.startswith("input external delay") or text.startswith(start + "/"):
            first = index
            break
    if first is None:
        raise ValueError(f"no launch point in the path from {start}")
    external = 0.0
    cells = 0.0
    nets = 0.0
    stages = 0
    largest = (0.0, "")
    for fanout, delay, text in rows[first:]:
        if text.startswith("input external delay"):
            external += delay
        elif fanout is not None:
            cells += delay
            stages += 1
            if delay > largest[0]:
                largest = (delay, text.split(" ")[0])
        elif "/" in text:
            nets += delay
        else:
            nets += delay
    slack = float(re.search(r"(-?\d+\.\d+)\s+slack", block[-1]).group(1))
    return {
        "mode": group[0], "corner": group[1], "side": "setup" if group[2] == "max" else "hold", "group": group[3],
        "start": start, "end": end, "stages": stages, "cells": cells, "nets": nets, "external": external,
        "largest": largest, "slack": slack,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--worst-only", action="store_true", help="one path a group, the one with least slack")
    args = parser.parse_args()
    found = []
    for name in args.reports:
        with open(name) as handle:
            lines = handle.read().splitlines()
        if not any(line.startswith("GROUP ") for line in lines):
            sys.exit(f"{name}: no GROUP line")
        found.extend(summary(group, block) for group, block in paths(lines))
    if not found:
        sys.exit("no path read")
    if args.worst_only:
        best = {}
        for item in found:
            key = (item["mode"], item["corner"], item["side"], item["group"])
            if key not in best or item["slack"] < best[key]["slack"]:
                best[key] = item
        found = list(best.values())
    for item in found:
        print(f"{item['mode']} {item['corner']} {item['side']} {item['group']}: {item['start']} -> {item['end']}, "
              f"{item['stages']} stages, cells {item['cells']:.1f} ps, nets {item['nets']:.1f} ps, "
              f"external {item['external']:.1f} ps, largest {item['largest'][0]:.1f} ps at {item['largest'][1]}, "
              f"slack {item['slack']:+.1f} ps")


if __name__ == "__main__":
    main()
