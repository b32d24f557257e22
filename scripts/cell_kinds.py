#!/usr/bin/env python3
"""Count the cells of routed layouts by kind, spares apart, from their DEFs.

Usage: cell_kinds.py NAME=DEF [NAME=DEF ...]

Kinds go by instance and cell name: spare cells (instance names spare_*),
fill and decap, clock-tree buffers (clkbuf_*), hold buffers (hold*), tie
cells, clock gates, flip-flops and latches, other buffers and inverters, and
the remaining logic. Macros are counted apart. A component line that cannot
be read fails the run.
"""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s")


def kind(name, master):
    if name.startswith("spare_"):
        return "spare " + master.replace("sg13g2_", "")
    if master.startswith("sg13g2_fill"):
        return "fill"
    if master.startswith("sg13g2_decap"):
        return "decap"
    if master.startswith("RM_"):
        return "macro"
    if master.startswith("sg13g2_antenna"):
        return "antenna diode"
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock tree buffer"
    if name.startswith("hold"):
        return "hold buffer"
    if master.startswith("sg13g2_tie"):
        return "tie cell"
    if "gcp" in master:
        return "clock gate"
    if re.match(r"sg13g2_(s?df|dl[hl])", master):
        return "flip-flop or latch"
    if re.match(r"sg13g2_(buf|inv|dlygate)", master):
        return "other buffer or inverter"
    if master.startswith("sg13g2_"):
        return "logic"
    raise SystemExit(f"FAIL: unknown cell {master} of {name}")


def count(path):
    text = open(path).read()
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = text.find("END COMPONENTS")
    if not start or end < 0:
        raise SystemExit(f"FAIL: {path} has no COMPONENTS section")
    counts = {}
    total = 0
    for line in text[start.end():end].splitlines():
        if not line.strip().startswith("-"):
            continue
        match = COMPONENT.match(line)
        if not match:
            raise SystemExit(f"FAIL: unread component line in {path}: {line[:80]}")
        key = kind(match.group(1), match.group(2))
        counts[key] = counts.get(key, 0) + 1
        total += 1
    if total != int(start.group(1)):
        raise SystemExit(f"FAIL: {path} declares {start.group(1)} components, {total} read")
    return counts


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    names, tables = [], []
    for arg in sys.argv[1:]:
        name, _, path = arg.partition("=")
        if not path:
            raise SystemExit(f"FAIL: give NAME=DEF, not {arg}")
        names.append(name)
        tables.append(count(path))
    keys = sorted(set().union(*tables), key=lambda k: (k.startswith("spare"), k))
    width = max(len(k) for k in keys)
    print(f"{'kind':{width}} " + " ".join(f"{n:>12}" for n in names))
    for key in keys:
        print(f"{key:{width}} " + " ".join(f"{t.get(key, 0):>12,}" for t in tables))
    return 0


if __name__ == "__main__":
    sys.exit(main())
