#!/usr/bin/env python3
"""Hold and splice the wiring of a DEF for a metal-only ECO.

hold:   every net but the changed ones becomes a special net whose wires are
        fixed shapes, so that the router routes the changed nets alone.
splice: the changed nets' new wiring goes into the patched DEF, and every
        other net keeps its wiring from that DEF.
taps:   the point of each named net's wiring nearest a pin, where a branch
        can join the wire with no other shape of that net beside it.

A branch joins a new pin to a net whose wiring stays as it was: in the
scratch copy the net's wire is cut for a short length at the tap, a block
pin of a branch net stands in the cut, and the router wires the new pin to
that block pin. The branch's wiring is then added to the net's own.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
# Half length of a branch's block pin along the wire, and its room to the
# cut ends of the trunk in the scratch copy, um (the layers' minimum area
# 0.144 um2 at a width of 0.2 um, their spacing 0.21 um)
BRANCH_PIN_HALF = 0.4
BRANCH_PIN_SPACE = 0.5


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


def wire_segments(statement):
    """Centre lines of the net's wiring: (layer, x0, y0, x1, y1), and the points of its vias and patches."""
    routed = re.search(r"\+\s*ROUTED\s+(.*?)(?=\+\s*(?:USE|NONDEFAULTRULE|SOURCE|WEIGHT|PROPERTY)\b|$)", statement, re.S)
    segments, points = [], []
    if not routed:
        return segments, points
    for path in re.split(r"\bNEW\b", routed.group(1)):
        tokens = re.findall(r"\(\s*[^)]*\)|RECT\s*\([^)]*\)|\S+", path)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        for token in tokens[1:]:
            if token.startswith("RECT"):
                points.append((layer, last))
            elif token.startswith("("):
                match = POINT.match(token)
                if not match:
                    raise SystemExit(f"FAIL: unread point {token} in {statement[:80]}")
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                if last is not None and (x, y) != last:
                    segments.append((layer, last[0], last[1], x, y))
                last = (x, y)
            elif token == "TAPER":
                continue
            else:
                points.append((layer, last))
    return segments, points


def taps(args):
    """For each named net, the point of its wiring nearest the pin, at least
    --margin um from the ends of its segment and from the net's vias, patches
    and other wires on that layer."""
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    wanted = set(open(args.nets).read().split())
    px, py = (round(v * units) for v in args.at)
    margin = round(args.margin * units)
    _, statements, _ = split_sections(text)
    found = {}
    for statement in statements:
        name = net_name(statement)
        if name not in wanted:
            continue
        segments, points = wire_segments(statement)
        best = None
        for index, (layer, x0, y0, x1, y1) in enumerate(segments):
            vertical = x0 == x1
            low, high = sorted((y0, y1) if vertical else (x0, x1))
            if high - low < 2 * margin:
                continue
            along = min(max(py if vertical else px, low + margin), high - margin)
            x, y = (x0, along) if vertical else (along, y0)
            crowded = any(l == layer and p is not None and abs(p[0] - x) + abs(p[1] - y) < margin
                          for l, p in points)
            for other, (l, a0, b0, a1, b1) in enumerate(segments):
                if other == index or crowded:
                    continue
                if l == layer and min(a0, a1) - margin < x < max(a0, a1) + margin \
                        and min(b0, b1) - margin < y < max(b0, b1) + margin:
                    crowded = True
                # a via of another layer at the point
                if l != layer and ((a0, b0) == (x, y) or (a1, b1) == (x, y)):
                    crowded = True
            if crowded:
                continue
            gap = abs(x - px) + abs(y - py)
            if best is None or gap < best[0]:
                best = (gap, layer, x, y, "y" if vertical else "x")
        if best:
            found[name] = best
    missing = wanted - set(found)
    with open(args.out, "w") as out:
        for name in sorted(found, key=lambda n: found[n][0]):
            gap, layer, x, y, axis = found[name]
            out.write(f"{name} {layer} {x} {y} {axis} {gap / units:.3f}\n")
    print(f"eco def: taps for {len(found)} of {len(wanted)} nets ({len(missing)} with no free point), wrote {args.out}")


def read_branches(path):
    """branch net, trunk net, layer, x, y, axis, instance, pin"""
    branches = []
    if path:
        for line in open(path):
            words = line.split()
            if words:
                if len(words) != 8:
                    raise SystemExit(f"FAIL: unread branch line: {line.strip()}")
                branch, trunk, layer, x, y, axis, inst, pin = words
                branches.append(dict(branch=branch, trunk=trunk, layer=layer, x=int(x), y=int(y),
                                     axis=axis, inst=inst, pin=pin))
    return branches


def cut_for_branch(shapes, branch, units):
    """Cut the trunk's wire at the tap and give the block pin's rectangle and
    the trunk's shapes with the cut."""
    half = round(BRANCH_PIN_HALF * units)
    gap = half + round(BRANCH_PIN_SPACE * units)
    x, y, layer = branch["x"], branch["y"], branch["layer"]
    vertical = branch["axis"] == "y"
    out = []
    pin = None
    for shape in shapes:
        if shape[0] != "rect" or shape[1] != layer:
            out.append(shape)
            continue
        _, _, x0, y0, x1, y1 = shape
        if vertical:
            hit = x0 <= x <= x1 and y0 < y + gap and y1 > y - gap
        else:
            hit = y0 <= y <= y1 and x0 < x + gap and x1 > x - gap
        if not hit:
            out.append(shape)
            continue
        if vertical:
            if pin is None and y0 <= y - half and y1 >= y + half:
                pin = (x0 - x, -half, x1 - x, half)
            if y0 < y - gap:
                out.append(("rect", layer, x0, y0, x1, y - gap))
            if y1 > y + gap:
                out.append(("rect", layer, x0, y + gap, x1, y1))
        else:
            if pin is None and x0 <= x - half and x1 >= x + half:
                pin = (-half, y0 - y, half, y1 - y)
            if x0 < x - gap:
                out.append(("rect", layer, x0, y0, x - gap, y1))
            if x1 > x + gap:
                out.append(("rect", layer, x + gap, y0, x1, y1))
    if pin is None:
        raise SystemExit(f"FAIL: no wire of {branch['trunk']} on {layer} through the tap ({x} {y})")
    for shape in out:
        if shape[0] == "via" and abs(shape[2] - x) + abs(shape[3] - y) < gap:
            raise SystemExit(f"FAIL: a via of {branch['trunk']} lies in the cut at ({x} {y})")
    return out, pin


def hold(args):
    text = open(args.patched).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    widths, lef_vias = read_lef_layers(args.lef)
    vias = def_vias(text, lef_vias)
    rules = ndr_widths(text)
    changed = set(open(args.nets).read().split())
    branches = {b["trunk"]: b for b in read_branches(args.branch)}
    head, statements, tail = split_sections(text)
    kept = []
    special = []
    pins = []
    seen = set()
    for statement in statements:
        name = net_name(statement)
        if name in changed:
            if "+ ROUTED" in statement:
                raise SystemExit(f"FAIL: changed net {name} still has wiring")
            kept.append(statement)
            seen.add(name)
            continue
        shapes = special_shapes(statement, widths, vias, units, rules)
        branch = branches.get(name)
        if branch:
            # The new pin goes to the branch net, and a block pin of that
            # net stands in a cut of the trunk's wire at the tap
            new_pin = f"( {branch['inst']} {branch['pin']} )"
            if new_pin not in statement:
                raise SystemExit(f"FAIL: {name} has no pin {new_pin}")
            statement = statement.replace(new_pin, "", 1)
            shapes, box = cut_for_branch(shapes, branch, units)
            pin_name = branch["branch"] + "_tap"
            pins.append(f"    - {pin_name} + NET {branch['branch']} + DIRECTION INPUT + USE CLOCK\n"
                        f"      + PORT\n        + LAYER {branch['layer']} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )\n"
                        f"        + FIXED ( {branch['x']} {branch['y']} ) N ;\n")
            kept.append(f"- {branch['branch']} ( PIN {pin_name} ) {new_pin} + USE CLOCK")
            seen.add(name)
        special.append(special_statement(statement, shapes))
    missing = (changed | set(branches)) - seen
    if missing:
        raise SystemExit(f"FAIL: changed or branched nets not in the DEF: {' '.join(sorted(missing))}")
    match = re.search(r"^SPECIALNETS\s+(\d+)\s*;(.*?)^END SPECIALNETS[ \t]*$", head + tail, re.S | re.M)
    if not match:
        raise SystemExit("FAIL: the DEF has no SPECIALNETS section")
    count = int(match.group(1)) + len(special)
    block = f"SPECIALNETS {count} ;{match.group(2)}" + "".join(s + " ;\n" for s in special) + "END SPECIALNETS"
    whole = head + f"NETS {len(kept)} ;\n" + "".join("    " + s + " ;\n" for s in kept) + "END NETS" + tail
    whole = whole.replace(match.group(0), block, 1)
    if pins:
        section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS[ \t]*$", whole, re.S | re.M)
        if not section:
            raise SystemExit("FAIL: the DEF has no PINS section")
        whole = whole.replace(section.group(0), f"PINS {int(section.group(1)) + len(pins)} ;{section.group(2)}"
                              + "".join(pins) + "END PINS", 1)
    open(args.out, "w").write(whole)
    print(f"eco def: {len(special)} nets held as special wiring, {len(kept)} left to route "
          f"({len(pins)} branches), wrote {args.out}")


def branch_paths(statement, taper):
    """The routed wiring of a branch net, as NEW paths of its trunk."""
    routed = re.search(r"\+\s*ROUTED\s+(.*?)(?=\+\s*(?:USE|NONDEFAULTRULE|SOURCE|WEIGHT|PROPERTY)\b|$)", statement, re.S)
    if not routed:
        raise SystemExit(f"FAIL: branch {net_name(statement)} was not routed")
    paths = []
    for path in re.split(r"\bNEW\b", routed.group(1)):
        words = path.split(None, 1)
        if len(words) < 2:
            raise SystemExit(f"FAIL: unread branch path {path.strip()}")
        if taper and re.match(r"\(\s*\S+\s+\S+\s*\)\s*\(", words[1]):
            paths.append(f"NEW {words[0]} TAPER {words[1].strip()}")
        else:
            paths.append(f"NEW {words[0]} {words[1].strip()}")
    return paths


def splice(args):
    text = open(args.patched).read()
    routed = open(args.routed).read()
    changed = set(open(args.nets).read().split())
    branches = {b["branch"]: b for b in read_branches(args.branch)}
    _, routed_statements, _ = split_sections(routed)
    new = {}
    grown = {}
    for statement in routed_statements:
        name = net_name(statement)
        if name in changed:
            pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", statement.split("+")[0]))
            if "+ ROUTED" not in statement and pins > 1:
                raise SystemExit(f"FAIL: changed net {name} was not routed")
            new[name] = statement
        elif name in branches:
            grown[branches[name]["trunk"]] = statement
    missing = changed - set(new)
    if missing:
        raise SystemExit(f"FAIL: routed DEF lacks the changed nets {' '.join(sorted(missing))}")
    missing = {b["trunk"] for b in branches.values()} - set(grown)
    if missing:
        raise SystemExit(f"FAIL: routed DEF lacks the branches of {' '.join(sorted(missing))}")
    head, statements, tail = split_sections(text)
    out = []
    for statement in statements:
        name = net_name(statement)
        if name in changed:
            statement = new.pop(name)
        elif name in grown:
            # The trunk keeps its wiring, and the branch's wiring is added;
            # on a trunk with a non-default rule the branch keeps the
            # default width it was routed with
            taper = "NONDEFAULTRULE" in statement
            routed_part = re.search(r"\+\s*ROUTED\s+.*?(?=\s*\+\s*(?:USE|NONDEFAULTRULE|SOURCE|WEIGHT|PROPERTY)\b|$)",
                                    statement, re.S)
            if not routed_part:
                raise SystemExit(f"FAIL: trunk {name} has no wiring")
            added = "\n      " + "\n      ".join(branch_paths(grown.pop(name), taper))
            statement = statement[:routed_part.end()] + added + statement[routed_part.end():]
        out.append(statement)
    if new or grown:
        raise SystemExit(f"FAIL: changed nets not in the patched DEF: {' '.join(sorted(set(new) | set(grown)))}")
    whole = head + f"NETS {len(out)} ;\n" + "".join("    " + s + " ;\n" for s in out) + "END NETS" + tail
    open(args.out, "w").write(whole)
    print(f"eco def: {len(changed)} nets and {len(branches)} branches spliced from {args.routed}, wrote {args.out}")

    # Keep the router's markers on the changed nets. The others lie between
    # held shapes, whose copies as special wiring the router reads more
    # strictly than the wires they stand for; those between a branch and its
    # own trunk are one net in the layout.
    report = open(args.drc).read()
    markers = re.findall(r"^violation type:.*?(?=^violation type:|\Z)", report, re.S | re.M)
    if report.strip() and not markers:
        raise SystemExit(f"FAIL: unread router report {args.drc}")
    watched = changed | set(branches)
    same = [{name, b["trunk"]} for name, b in branches.items()]
    kept = []
    for marker in markers:
        nets = set(re.findall(r"net:(\S+)", marker))
        if nets & watched and not any(nets <= pair for pair in same):
            kept.append(marker)
    open(args.drc_out, "w").write("".join(kept))
    print(f"eco def: {len(kept)} of {len(markers)} router markers lie on the changed nets")


def widen(args):
    """Add the nets that the router's markers pair with a changed net, and take their wires off."""
    changed = set(open(args.nets).read().split())
    report = open(args.drc).read()
    named = set(re.findall(r"net:(\S+)", report))
    if report.strip() and not named:
        raise SystemExit(f"FAIL: unread router report {args.drc}")
    trunks = {b["trunk"] for b in read_branches(args.branch)} | {b["branch"] for b in read_branches(args.branch)}
    more = sorted(named - changed - trunks)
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
            if set(pins) & near and net_name(statement) not in changed | trunks:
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
    hold_parser.add_argument("--branch", help="the branches: branch net, trunk, layer, x, y, axis, instance, pin")
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--patched", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    splice_parser.add_argument("--branch", help="the branches, as for hold")
    splice_parser.add_argument("--drc", required=True, help="the router's report of the scratch copy")
    splice_parser.add_argument("--drc-out", required=True, help="its markers on the changed nets")
    widen_parser = commands.add_parser("widen")
    widen_parser.add_argument("--patched", required=True)
    widen_parser.add_argument("--nets", required=True)
    widen_parser.add_argument("--drc", required=True, help="the markers on the changed nets")
    widen_parser.add_argument("--branch", help="the branches, whose trunks keep their wiring")
    widen_parser.add_argument("--reach", type=float, default=6.0,
                              help="um around a marker between changed nets whose cells' nets are freed")
    taps_parser = commands.add_parser("taps")
    taps_parser.add_argument("--def", dest="def_file", required=True)
    taps_parser.add_argument("--nets", required=True, help="the nets to look at")
    taps_parser.add_argument("--at", nargs=2, type=float, required=True, help="the pin, um")
    taps_parser.add_argument("--margin", type=float, default=2.0, help="um from segment ends, vias and other wires")
    taps_parser.add_argument("--out", required=True)
    avoid_parser = commands.add_parser("avoid")
    avoid_parser.add_argument("--patched", required=True)
    avoid_parser.add_argument("--drc", required=True, help="the markers left on the changed nets")
    avoid_parser.add_argument("--avoid", required=True, help="the list of spares to leave out")
    avoid_parser.add_argument("--reach", type=float, default=6.0)
    args = parser.parse_args()
    if args.command == "avoid":
        import os
        args.avoid_exists = os.path.exists(args.avoid)
    {"hold": hold, "splice": splice, "widen": widen, "avoid": avoid, "taps": taps}[args.command](args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
