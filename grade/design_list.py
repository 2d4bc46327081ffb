#!/usr/bin/env python3
"""Point a copied design.json's RTL list at the copy's own RTL folder, keeping the bench, model and cases where they are."""
import json
import sys

path, old, new = sys.argv[1:4]
with open(path) as handle:
    design = json.load(handle)
moved = [name for name in design["files"] if name.startswith(old)]
if len(moved) != len(design["files"]):
    sys.exit(f"{path}: {len(design['files']) - len(moved)} RTL files are not under {old}")
design["files"] = [new + name[len(old):] for name in design["files"]]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
