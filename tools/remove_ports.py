#!/usr/bin/env python3
"""Copy of a netlist with some output ports made inner wires."""

import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", re.M)
    if not declaration.search(text):
        sys.exit(f"remove_ports: no output {port} in {source}")
    text = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    print(f"remove_ports: {port} is now a wire")
open(target, "w").write(text)
