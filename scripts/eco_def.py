#!/usr/bin/env python3
"""Hold and splice the wiring of a DEF for a metal-only ECO.

hold:   every net but the changed ones becomes a special net whose wires are
        fixed shapes, so that the router routes the changed nets alone.
splice: the changed nets' new wiring goes into the patched DEF, and every
        other net keeps its wiring from that DEF.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def read_lef_layers(paths):
    """Default widths of routing layers, and the layers of each fixed via."""
    widths = {}
    vias = {}
    for path in paths:
        layer = via = None
        kind = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1 and via is None:
                layer = words[1]
                kind = None
            elif words[0] == "TYPE" and layer:
                kind = words[1]
            elif words[0] == "WIDTH" and layer and kind == "ROUTING" and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0].upper() == "VIA" and len(words) > 1:
                via = words[1]
                vias[via] = []
            elif via and words[0] == "LAYER":
                vias[via].append(words[1])
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    return widths, vias


def split_sections(text):
    """The text before NETS, the NETS statements, and the text after."""
    start = re.search(r"^NETS\s+\d+\s*;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        raise SystemExit("FAIL: the DEF has no NETS section")
    body = text[start.end():end.start()]
    statements = [s.strip() for s in re.split(r";\s*\n", body) if s.strip()]
    return text[:start.start()], statements, text[end.end():]


def net_name(statement):
    words = statement.split()
    if words[0] != "-":
        raise SystemExit(f"FAIL: unread NETS statement: {statement[:80]}")
    return words[1]


def def_vias(text, lef_vias):
    vias = dict(lef_vias)
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) > 1 and words[0] == "-":
                layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
                if not layers:
                    raise SystemExit(f"FAIL: via {words[1]} has no layers")
                vias[words[1]] = list(layers.groups())
    return vias


def ndr_widths(text):
    rules = {}
    section = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) > 1 and words[0] == "-":
                rules[words[1]] = {m.group(1): int(m.group(2))
                                   for m in re.finditer(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", statement)}
    return rules


def special_shapes(statement, widths, vias, units, rules):
    """The net's wiring as special-wiring text: rectangles and vias."""
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
    default_widths = {layer: round(width * units) for layer, width in widths.items()}
    rule_widths = dict(default_widths)
    if rule:
        if rule.group(1) not in rules:
            raise SystemExit(f"FAIL: no nondefault rule {rule.group(1)}")
        rule_widths.update(rules[rule.group(1)])
    routed = re.search(r"\+\s*ROUTED\s+(.*?)(?=\+\s*(?:USE|NONDEFAULTRULE|SOURCE|WEIGHT|PROPERTY)\b|$)", statement, re.S)
    if not routed:
        return []
    shapes = []
    for path in re.split(r"\bNEW\b", routed.group(1)):
        tokens = re.findall(r"\(\s*[^)]*\)|RECT\s*\([^)]*\)|\S+", path)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        index = 1
        layer_widths = rule_widths
        if len(tokens) > 1 and tokens[1] == "TAPER":
            layer_widths = default_widths
            index = 2
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token.startswith("RECT"):
                values = [int(v) for v in re.findall(r"-?\d+", token)]
                if last is None or len(values) != 4:
                    raise SystemExit(f"FAIL: unread patch in {statement[:80]}")
                shapes.append(("rect", layer, last[0] + values[0], last[1] + values[1],
                               last[0] + values[2], last[1] + values[3]))
            elif token.startswith("("):
                match = POINT.match(token)
                if not match:
                    raise SystemExit(f"FAIL: unread point {token} in {statement[:80]}")
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                if match.group(3) is not None:
                    raise SystemExit(f"FAIL: extension values are not read: {statement[:80]}")
                if last is not None and (x, y) != last:
                    if layer not in layer_widths:
                        raise SystemExit(f"FAIL: no width for layer {layer}")
                    half = layer_widths[layer] // 2
                    x0, x1 = sorted((last[0], x))
                    y0, y1 = sorted((last[1], y))
                    if x0 != x1 and y0 != y1:
                        raise SystemExit(f"FAIL: diagonal wire in {statement[:80]}")
                    shapes.append(("rect", layer, x0 - half, y0 - half, x1 + half, y1 + half))
                last = (x, y)
            elif token in vias:
                if last is None:
                    raise SystemExit(f"FAIL: via {token} without a point in {statement[:80]}")
                shapes.append(("via", layer, last[0], last[1], token))
                layers = vias[token]
                if layer == layers[0]:
                    layer = layers[-1]
                elif layer == layers[-1]:
                    layer = layers[0]
                else:
                    raise SystemExit(f"FAIL: via {token} on layer {layer} in {statement[:80]}")
            elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
                raise SystemExit(f"FAIL: {token} in wiring is not read: {statement[:80]}")
            else:
                raise SystemExit(f"FAIL: unread token {token} in {statement[:80]}")
    return shapes


def special_statement(statement, shapes):
    head = re.split(r"\+\s*(?:ROUTED|USE|NONDEFAULTRULE|SOURCE|WEIGHT|PROPERTY)\b", statement)[0].strip()
    use = re.search(r"\+\s*USE\s+(\S+)", statement)
    lines = [head + (f" + USE {use.group(1)}" if use else "")]
    paths = []
    for shape in shapes:
        if shape[0] == "rect":
            # A rectangle with both sides odd is not read, so one side
            # grows by a unit
            layer, x0, y0, x1, y1 = shape[1:]
            if (x1 - x0) % 2 and (y1 - y0) % 2:
                x1 += 1
            lines.append(f"      + RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )")
        else:
            layer, x, y, via = shape[1:]
            paths.append(f"{layer} 0 ( {x} {y} ) {via}")
    for number, path in enumerate(paths):
        lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {path}")
    return "\n".join(lines)


def hold(args):
    text = open(args.patched).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    widths, lef_vias = read_lef_layers(args.lef)
    vias = def_vias(text, lef_vias)
    rules = ndr_widths(text)
    changed = set(open(args.nets).read().split())
    head, statements, tail = split_sections(text)
    kept = []
    special = []
    seen = set()
    for statement in statements:
        name = net_name(statement)
        if name in changed:
            if "+ ROUTED" in statement:
                raise SystemExit(f"FAIL: changed net {name} still has wiring")
            kept.append(statement)
            seen.add(name)
        else:
            special.append(special_statement(statement, special_shapes(statement, widths, vias, units, rules)))
    missing = changed - seen
    if missing:
        raise SystemExit(f"FAIL: changed nets not in the DEF: {' '.join(sorted(missing))}")
    match = re.search(r"^SPECIALNETS\s+(\d+)\s*;(.*?)^END SPECIALNETS[ \t]*$", head + tail, re.S | re.M)
    if not match:
        raise SystemExit("FAIL: the DEF has no SPECIALNETS section")
    count = int(match.group(1)) + len(special)
    block = f"SPECIALNETS {count} ;{match.group(2)}" + "".join(s + " ;\n" for s in special) + "END SPECIALNETS"
    whole = head + f"NETS {len(kept)} ;\n" + "".join("    " + s + " ;\n" for s in kept) + "END NETS" + tail
    whole = whole.replace(match.group(0), block, 1)
    open(args.out, "w").write(whole)
    print(f"eco def: {len(special)} nets held as special wiring, {len(kept)} left to route, wrote {args.out}")


def splice(args):
    text = open(args.patched).read()
    routed = open(args.routed).read()
    changed = set(open(args.nets).read().split())
    _, routed_statements, _ = split_sections(routed)
    new = {}
    for statement in routed_statements:
        name = net_name(statement)
        if name in changed:
            pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", statement.split("+")[0]))
            if "+ ROUTED" not in statement and pins > 1:
                raise SystemExit(f"FAIL: changed net {name} was not routed")
            new[name] = statement
    missing = changed - set(new)
    if missing:
        raise SystemExit(f"FAIL: routed DEF lacks the changed nets {' '.join(sorted(missing))}")
    head, statements, tail = split_sections(text)
    out = []
    for statement in statements:
        name = net_name(statement)
        out.append(new.pop(name) if name in changed else statement)
    if new:
        raise SystemExit(f"FAIL: changed nets not in the patched DEF: {' '.join(sorted(new))}")
    whole = head + f"NETS {len(out)} ;\n" + "".join("    " + s + " ;\n" for s in out) + "END NETS" + tail
    open(args.out, "w").write(whole)
    print(f"eco def: {len(changed)} nets spliced from {args.routed}, wrote {args.out}")

    # Keep the router's markers on the changed nets. The others lie between
    # held shapes, whose copies as special wiring the router reads more
    # strictly than the wires they stand for.
    report = open(args.drc).read()
    markers = re.findall(r"^violation type:.*?(?=^violation type:|\Z)", report, re.S | re.M)
    if report.strip() and not markers:
        raise SystemExit(f"FAIL: unread router report {args.drc}")
    kept = [m for m in markers if set(re.findall(r"net:(\S+)", m)) & changed]
    open(args.drc_out, "w").write("".join(kept))
    print(f"eco def: {len(kept)} of {len(markers)} router markers lie on the changed nets")


def widen(args):
    """Add the nets that the router's markers pair with a changed net, and take their wires off."""
    changed = set(open(args.nets).read().split())
    report = open(args.drc).read()
    named = set(re.findall(r"net:(\S+)", report))
    if report.strip() and not named:
        raise SystemExit(f"FAIL: unread router report {args.drc}")
    more = sorted(named - changed)
    text = open(args.patched).read()
    head, statements, tail = split_sections(text)
    if not more:
        # Markers between changed nets alone: free the nets of every cell
        # within a few um of each marker, so that the router has room there
        units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        places = {m.group(1): (int(m.group(2)) / units, int(m.group(3)) / units)
                  for m in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                       text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")], re.M)}
        near = set()
        for box in re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\)", report):
            x, y = float(box[0]), float(box[1])
            near |= {name for name, (cx, cy) in places.items()
                     if abs(cx - x) <= args.reach and abs(cy - y) <= args.reach}
        for statement in statements:
            pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", statement.split("+")[0])
            if set(pins) & near and net_name(statement) not in changed:
                more.append(net_name(statement))
        more = sorted(set(more))
        if not more:
            print("eco def: no other nets in the markers or near them")
            return
    out = []
    for statement in statements:
        if net_name(statement) in more:
            statement = re.split(r"\+\s*ROUTED\b", statement)[0].rstrip()
        out.append(statement)
    whole = head + f"NETS {len(out)} ;\n" + "".join("    " + s + " ;\n" for s in out) + "END NETS" + tail
    open(args.patched, "w").write(whole)
    open(args.nets, "w").write("\n".join(sorted(changed) + more) + "\n")
    print(f"eco def: {len(more)} more nets routed again: {' '.join(more)}")


def avoid(args):
    """Name the spares beside the markers that four rounds left, for the next attempt."""
    text = open(args.patched).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    report = open(args.drc).read()
    boxes = [(float(x), float(y)) for x, y in re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\)", report)]
    if not boxes:
        raise SystemExit(f"FAIL: no markers in {args.drc}")
    names = set(open(args.avoid).read().split()) if args.avoid_exists else set()
    found = set()
    section = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(spare_\d+_buf_2_\d+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section, re.M):
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        if any(abs(x - bx) <= args.reach and abs(y - by) <= args.reach for bx, by in boxes):
            found.add(match.group(1))
    if not found - names:
        raise SystemExit("FAIL: no spare buffer beside the markers to leave out")
    open(args.avoid, "w").write("\n".join(sorted(names | found)) + "\n")
    print(f"eco def: left out for the next attempt: {' '.join(sorted(found - names))}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--patched", required=True)
    hold_parser.add_argument("--nets", required=True)
    hold_parser.add_argument("--lef", nargs="+", required=True)
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--patched", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    splice_parser.add_argument("--drc", required=True, help="the router's report of the scratch copy")
    splice_parser.add_argument("--drc-out", required=True, help="its markers on the changed nets")
    widen_parser = commands.add_parser("widen")
    widen_parser.add_argument("--patched", required=True)
    widen_parser.add_argument("--nets", required=True)
    widen_parser.add_argument("--drc", required=True, help="the markers on the changed nets")
    widen_parser.add_argument("--reach", type=float, default=6.0,
                              help="um around a marker between changed nets whose cells' nets are freed")
    avoid_parser = commands.add_parser("avoid")
    avoid_parser.add_argument("--patched", required=True)
    avoid_parser.add_argument("--drc", required=True, help="the markers left on the changed nets")
    avoid_parser.add_argument("--avoid", required=True, help="the list of spares to leave out")
    avoid_parser.add_argument("--reach", type=float, default=6.0)
    args = parser.parse_args()
    if args.command == "avoid":
        import os
        args.avoid_exists = os.path.exists(args.avoid)
    {"hold": hold, "splice": splice, "widen": widen, "avoid": avoid}[args.command](args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
