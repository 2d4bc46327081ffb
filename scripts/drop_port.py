#!/usr/bin/env python3
"""Copy a flat netlist with one output port of the top turned into an inner wire."""
import re
import sys

source, target, top, port = sys.argv[1:5]
text = open(source).read()
start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M).start()
header_end = text.index(");", start)
header = text[start:header_end]
header = re.sub(rf",\s*{re.escape(port)}\b", "", header)
header = re.sub(rf"\(\s*{re.escape(port)}\s*,", "(", header)
body = text[header_end:]
body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
if count != 1:
    sys.exit(f"no output {port} in module {top}")
open(target, "w").write(text[:start] + header + body)
