#!/usr/bin/env python3
"""Flow's timing against sign-off's, endpoint by endpoint."""

import argparse
import pathlib
import re
import sys

MODES = ["func", "shift", "capture", "tap", "bist"]
SIDES = {"max": "setup", "min": "hold"}
COLUMNS = ["slack", "data_cell", "data_wire", "launch_clock", "capture_clock", "crpr", "uncertainty", "library"]


class ReportError(Exception):
    pass


def read_signoff_slacks(run):
    """Every endpoint's worst slack in a sign-off run, with its mode and corner."""
    timing = pathlib.Path(run) / "timing"
    worst = {}
    runs = 0
    for mode in MODES:
        corners = sorted(path for path in (timing / mode).glob("*") if path.is_dir())
        if not corners:
            raise ReportError(f"no corner of mode {mode} in {timing}")
        for corner in corners:
            facts = corner / "sta.tsv"
            if not facts.is_file():
                raise ReportError(f"{facts} is missing")
            count = 0
            ended = False
            for number, line in enumerate(facts.read_text().splitlines(), 1):
                words = line.split("\t")
                if words[0] == "end":
                    ended = True
                if words[0] != "slack":
                    continue
                if len(words) < 7:
                    raise ReportError(f"{facts}:{number}: cannot read '{line}'")
                side, role, slack, pin = words[1], words[2], words[4], words[5]
                try:
                    value = float(slack)
                except ValueError:
                    raise ReportError(f"{facts}:{number}: slack '{slack}' is no number")
                count += 1
                key = (side, pin)
                # Ties keep the first mode in MODES order
                if key not in worst or value < worst[key][0]:
                    worst[key] = (value, role, mode, corner.name)
            if not ended:
                raise ReportError(f"{facts} has no end line, so its run stopped early")
            if not count:
                raise ReportError(f"{facts} holds no slack")
            runs += 1
    print(f"timing gap: {len(worst)} endpoint checks from {runs} sign-off timing runs in {run}", flush=True)
    return worst


def read_flow_ends(path):
    """The flow's ten worst endpoints of each side: side, slack, scene, endpoint."""
    ends = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        match = re.fullmatch(r"(max|min) (-?[0-9.]+) (\S+) \{(\S+)\}", line.strip())
        if not match:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        ends.append((match.group(1), float(match.group(2)), match.group(3), match.group(4)))
    for side in SIDES:
        if not any(end[0] == side for end in ends):
            raise ReportError(f"{path} lists no {SIDES[side]} endpoint")
    return ends


def parse_paths(path):
    """Each path of an OpenSTA report in full_clock_expanded format with input pins."""
    text = pathlib.Path(path).read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.lstrip().startswith("Startpoint:"):
            continue
        paths.append(parse_path(block, path))
    if not paths:
        raise ReportError(f"{path} holds no path")
    return paths


def parse_path(block, source):
    lines = block.splitlines()
    header = {}
    for line in lines:
        for key in ("Startpoint", "Endpoint", "Path Type", "Mode", "Corner", "Path Group"):
            if line.startswith(key + ":"):
                header[key] = line.split(":", 1)[1].strip()
    if "Endpoint" not in header or "Path Type" not in header:
        raise ReportError(f"{source}: path without an endpoint or type")
    if "Fanout" not in block:
        raise ReportError(f"{source}: path to {header['Endpoint']} is not in full format")
    rows = []
    slack = None
    for line in lines:
        if re.search(r"slack \((MET|VIOLATED)\)", line):
            slack = float(line.split()[0])
            continue
        row = parse_row(line)
        if row:
            rows.append(row)
    if slack is None:
        raise ReportError(f"{source}: path to {header['Endpoint']} has no slack")
    return summarize(header, rows, slack, source)


def parse_row(line):
    """One row of a path: a pin (fanout and cap on drivers), a named step or a total."""
    match = re.match(r"^\s*((?:-?[0-9.]+\s+)+)(?:([\^v])\s+)?(.*\S)\s*$", line)
    if not match:
        return None
    numbers = [float(word) for word in match.group(1).split()]
    text = match.group(3)
    if text in ("data arrival time", "data required time"):
        return {"kind": "total", "name": text, "time": numbers[-1]}
    if text.startswith("slack ("):
        return None
    pin = re.fullmatch(r"(\S+) \((\S+)\)", text)
    if pin and len(numbers) in (3, 5):
        return {"kind": "pin", "pin": pin.group(1), "driver": len(numbers) == 5, "delay": numbers[-2],
                "time": numbers[-1], "port": pin.group(2) in ("in", "out")}
    if len(numbers) == 2:
        return {"kind": "step", "name": text, "delay": numbers[0], "time": numbers[1]}
    return None


def summarize(header, rows, slack, source):
    """Split a path into its clock and data parts."""
    endpoint = header["Endpoint"].split()[0]
    startpoint = header.get("Startpoint", "").split()[0]
    arrival_end = next((index for index, row in enumerate(rows) if row.get("name") == "data arrival time"), None)
    if arrival_end is None:
        raise ReportError(f"{source}: path to {endpoint} has no data arrival time")
    launch = rows[:arrival_end]
    required = rows[arrival_end + 1:]

    # The data part starts after the launching register's clock pin, or at the input port
    edge = next((row["time"] for row in launch if row["kind"] == "step" and row["name"].endswith("edge)")), 0.0)
    clock_pin = next((index for index, row in enumerate(launch)
                      if row["kind"] == "pin" and row["pin"].startswith(startpoint + "/") and not row["driver"]), None)
    if clock_pin is None:
        port = next((index for index, row in enumerate(launch) if row["kind"] == "pin" and row["pin"] == startpoint), None)
        if port is None:
            raise ReportError(f"{source}: path to {endpoint} does not show its startpoint {startpoint}")
        clock_pin = port - 1
    launch_clock = launch[clock_pin]["time"] - edge
    data = [row for row in launch[clock_pin + 1:] if row["kind"] == "pin"]
    if not data:
        raise ReportError(f"{source}: path to {endpoint} has no data part")
    cell = sum(row["delay"] for row in data if row["driver"])
    wire = sum(row["delay"] for row in data if not row["driver"])

    # The capture side: clock edge or path delay bound, clock network, then the margins
    if not required or required[0]["kind"] != "step":
        raise ReportError(f"{source}: path to {endpoint} has no capture edge or delay bound")
    capture_edge = required[0]["time"]
    margins = ("clock uncertainty", "clock reconvergence pessimism", "library ", "output external delay", "data required")
    network = [row for row in required[1:] if not (row.get("name") or "").startswith(margins)
               and row["kind"] in ("pin", "step") and not row.get("name", "").startswith("clock source latency")]
    capture_clock = network[-1]["time"] - capture_edge if network else 0.0

    def step(prefix):
        return sum(row["delay"] for row in required if row["kind"] == "step" and row["name"].startswith(prefix))

    check = "setup" if header["Path Type"] == "max" else "hold"
    scene = header.get("Corner", "")
    if header.get("Mode") and not scene.startswith(header["Mode"]):
        scene = f"{header['Mode']} {scene}"
    return {"endpoint": data[-1]["pin"], "startpoint": startpoint, "check": check, "scene": scene.replace("_", " "),
            "slack": slack, "data_cell": cell, "data_wire": wire, "launch_clock": launch_clock,
            "capture_clock": capture_clock, "crpr": step("clock reconvergence pessimism"),
            "uncertainty": step("clock uncertainty"), "library": step("library ") + step("output external delay")}


def read_derates(paths):
    """The derates that a side's constraints set, each as early/late; without a kind they cover cells and nets."""
    found = {}
    for path in paths:
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words or words[0] != "set_timing_derate":
                continue
            when = "early" if "-early" in words else "late"
            kinds = [kind for kind in ("cell", "net") if f"-{kind}_delay" in words] or ["cell", "net"]
            value = next((word for word in reversed(words) if re.fullmatch(r"[0-9.]+", word)), None)
            if value is None:
                raise ReportError(f"{path}: no factor in '{line}'")
            for kind in kinds:
                found[(kind, when)] = float(value)
    if not found:
        raise ReportError(f"no set_timing_derate in {' '.join(map(str, paths))}")
    return found


def write_lists(args):
    """Endpoints to report on each side: the ten worst of both, each side at its own worst scene."""
    signoff = read_signoff_slacks(args.signoff)
    flow = read_flow_ends(args.flow_ends)
    out = pathlib.Path(args.lists)
    out.mkdir(parents=True, exist_ok=True)
    chosen = {}
    for side in SIDES:
        ranked = sorted((value[0], pin) for (check_side, pin), value in signoff.items() if check_side == side)
        for slack, pin in ranked[:args.count]:
            chosen[(side, pin)] = 1
        for end in flow:
            if end[0] == side:
                chosen[(side, end[3])] = 1
    sessions = {}
    for side, pin in chosen:
        if (side, pin) not in signoff:
            raise ReportError(f"sign-off reports no {SIDES[side]} check at {pin}")
        slack, role, mode, corner = signoff[(side, pin)]
        sessions.setdefault(f"{mode}_{corner}", []).append(f"{side} {{{pin}}}")
    for name, lines in sessions.items():
        (out / f"signoff_{name}.list").write_text("\n".join(lines) + "\n")
    (out / "flow.list").write_text("".join(f"{side} {{{pin}}}\n" for side, pin in chosen))
    print(f"timing gap: {len(chosen)} endpoints, sign-off sessions {' '.join(sorted(sessions))}, lists in {out}")
    return 0


def write_table(args):
    signoff = read_signoff_slacks(args.signoff)
    flow_ends = read_flow_ends(args.flow_ends)
    paths = {}
    for label, files in (("flow", args.flow_paths), ("sign-off", args.signoff_paths)):
        paths[label] = {}
        for path in files:
            for item in parse_paths(path):
                paths[label][(item["check"], item["endpoint"])] = item
        print(f"timing gap: {len(paths[label])} {label} paths from {len(files)} reports", flush=True)
    derates = {"flow": read_derates(args.flow_sdc), "sign-off": read_derates(args.signoff_sdc)}
    status = 0

    # Each re-run sign-off path must give the slack of sign-off's own run
    for (check, pin), item in paths["sign-off"].items():
        side = "max" if check == "setup" else "min"
        if (side, pin) not in signoff:
            raise ReportError(f"sign-off's run has no {check} check at {pin}")
        recorded = signoff[(side, pin)][0]
        if abs(item["slack"] - recorded) > args.tolerance:
            print(f"timing gap: FAIL, sign-off's run gives {recorded:.4f} ns at {pin}, its path report {item['slack']:.4f} ns")
            status = 1

    for label, values in derates.items():
        print(f"{label} derates, early/late: cells {values.get(('cell', 'early'), 1.0):g}/{values.get(('cell', 'late'), 1.0):g}, "
              f"nets {values.get(('net', 'early'), 1.0):g}/{values.get(('net', 'late'), 1.0):g}")
    if derates["flow"] != derates["sign-off"]:
        print("timing gap: the two sides derate differently")

    for side, check in SIDES.items():
        ranked = {
            "sign-off": [pin for slack, pin in sorted((value[0], pin) for (check_side, pin), value in signoff.items()
                                                      if check_side == side)[:args.count]],
            "flow": [end[3] for end in flow_ends if end[0] == side][:args.count]}
        for owner, pins in ranked.items():
            print(f"\n{check}: the {len(pins)} worst endpoints of {owner}, each side's worst path to it, ns")
            print(f"{'endpoint':58s} {'side':8s} {'scene':14s} " + " ".join(f"{name:>13s}" for name in COLUMNS) + "  startpoint")
            for pin in pins:
                rows = {}
                for label in ("sign-off", "flow"):
                    item = paths[label].get((check, pin))
                    if item is None:
                        print(f"timing gap: FAIL, no {label} path report to {pin} ({check})")
                        status = 1
                        continue
                    rows[label] = item
                    scene = item["scene"] or where(signoff, side, pin)
                    print(f"{short(pin):58s} {label:8s} {scene:14s} " + " ".join(f"{item[name]:13.4f}" for name in COLUMNS)
                          + f"  {item['startpoint']}")
                if len(rows) == 2:
                    print(f"{'':58s} {'gap':8s} {'':14s} " + " ".join(
                        f"{rows['flow'][name] - rows['sign-off'][name]:+13.4f}" for name in COLUMNS))
    if args.rst and status == 0:
        write_rst(args.rst, signoff, flow_ends, paths, args.count)
    print("\ntiming gap: " + ("every endpoint compared" if status == 0 else "FAIL, see above"))
    return status


def write_rst(path, signoff, flow_ends, paths, count):
    """Both sides' ten worst endpoints as tables: slacks, and the flow's figures minus sign-off's."""
    head = ["Endpoint", "Where", "Sign-off", "Flow", "Cells", "Wires", "Launch", "Capture", "CRPR"]
    out = []
    for side, check in SIDES.items():
        ranked = {
            "sign-off": [pin for slack, pin in sorted((value[0], pin) for (check_side, pin), value in signoff.items()
                                                      if check_side == side)[:count]],
            "flow": [end[3] for end in flow_ends if end[0] == side][:count]}
        for owner, pins in ranked.items():
            rows = []
            for pin in pins:
                first, second = paths["sign-off"][(check, pin)], paths["flow"][(check, pin)]
                name = re.sub(r"\$_[A-Z0-9_]+_/", "/", pin)
                rows.append([f"``{name}``", first["scene"] or where(signoff, side, pin),
                             f"{first['slack']:+.3f}", f"{second['slack']:+.3f}"]
                            + [signed(second[key] - first[key]) for key in
                               ("data_cell", "data_wire", "launch_clock", "capture_clock", "crpr")])
            title = "Sign-off's" if owner == "sign-off" else "The flow's"
            out.append(f"{title} {len(pins)} worst {check} endpoints:\n")
            widths = [max(len(row[index]) for row in rows + [head]) for index in range(len(head))]
            rule = " ".join("=" * width for width in widths)
            out.append(rule)
            out.append(" ".join(word.ljust(width) for word, width in zip(head, widths)).rstrip())
            out.append(rule)
            for row in rows:
                out.append(" ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip())
            out.append(rule + "\n")
    pathlib.Path(path).write_text("\n".join(out))
    print(f"timing gap: tables in {path}")


def signed(value):
    return f"{value + 0.0:+.3f}".replace("-0.000", "+0.000")


def where(signoff, side, pin):
    value = signoff.get((side, pin))
    return f"{value[2]} {value[3].split('_')[0]}" if value else ""


def short(pin):
    return pin if len(pin) <= 58 else "..." + pin[-55:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="a sign-off run's --out folder")
    parser.add_argument("--flow-ends", required=True, help="the flow's worst endpoints: side, slack, scene, {endpoint}")
    parser.add_argument("--lists", help="write the endpoint lists for both sides' path reports into this folder")
    parser.add_argument("--flow-paths", nargs="*", default=[])
    parser.add_argument("--signoff-paths", nargs="*", default=[])
    parser.add_argument("--flow-sdc", nargs="*", default=[])
    parser.add_argument("--signoff-sdc", nargs="*", default=[])
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--rst", help="also write the tables in reStructuredText to this file")
    parser.add_argument("--tolerance", type=float, default=0.0006, help="sign-off's path reports against its run, ns")
    args = parser.parse_args()
    try:
        if args.lists:
            return write_lists(args)
        for option in ("flow_paths", "signoff_paths", "flow_sdc", "signoff_sdc"):
            if not getattr(args, option):
                raise ReportError(f"--{option.replace('_', '-')} names no file")
            for path in getattr(args, option):
                if not pathlib.Path(path).is_file():
                    raise ReportError(f"{path} is missing")
        return write_table(args)
    except (ReportError, OSError, ValueError) as error:
        print(f"timing gap: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
