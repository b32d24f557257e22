#!/usr/bin/env python3
"""Copy of a SPEF with every capacitance scaled, for one extraction corner."""

import re
import sys

source, target, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
number = re.compile(r"(\S+)\s*$")
section = None
scaled = 0
print(f"scale spef: {source} times {scale} into {target}")
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        if line.startswith("*D_NET"):
            words = line.split()
            words[-1] = f"{float(words[-1]) * scale:.6g}"
            line = " ".join(words) + "\n"
            section = None
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*"):
            section = None
        elif section == "cap" and line.strip():
            words = line.split()
            words[-1] = f"{float(words[-1]) * scale:.6g}"
            line = " ".join(words) + "\n"
            scaled += 1
        out.write(line)
if not scaled:
    sys.exit("scale spef: FAIL no capacitance found")
print(f"scale spef: {scaled} capacitances scaled")
