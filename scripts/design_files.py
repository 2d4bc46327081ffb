#!/usr/bin/env python3
"""Print the synthesis file list: design.json's files, else every SystemVerilog file under rtl/ with the top last."""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())
kind = sys.argv[1] if len(sys.argv) > 1 else "files"
if kind == "inc":
    print(" ".join(design.get("inc", [])))
    sys.exit(0)
files = design.get("files") or []
if not files:
    top = pathlib.Path("rtl/top") / f"{design['top']}.sv"
    found = sorted(str(path.relative_to(root)) for path in (root / "rtl").rglob("*.sv"))
    files = [name for name in found if name != str(top)] + ([str(top)] if str(top) in found else [])
print(" ".join(files))
