#!/usr/bin/env python3
"""Gate on the routed layout: constraints, macros, supplies, routes and slack."""

import argparse
import fnmatch
import re
import sys

DESIGN = "irkutskel_dpp"
SDC_WARNING = re.compile(r"\[WARNING STA-\d+\].*(not found|matches no|matched no|no such)", re.I)
DRC_ENTRY = re.compile(r"^\s*violation type", re.I)
TEST_MODES = ["shift", "capture", "tap", "bist"]
REQUIRED = (["setup_wns_slow_ns", "setup_wns_fast_ns", "hold_wns_slow_ns", "hold_wns_fast_ns", "setup_tns_ns",
             "unconstrained_endpoints", "illegal_macros", "unconnected_supplies", "unrouted_nets"]
            + [f"{kind}_wns_{mode}_{corner}_ns" for kind in ("setup", "hold") for mode in TEST_MODES
               for corner in ("slow", "fast")]
            + [f"electrical_violations_{mode}" for mode in ["func"] + TEST_MODES]
            + ["electrical_violations_scan_enable", "bare_input_ports"])


def read_pending(path):
    keys = []
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, key):
    check = ":".join(key.split(":")[:2])
    return any(fnmatch.fnmatchcase(key, row) or row == check for row in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", required=True, help="figures of the routed layout, one 'key value' a line")
    parser.add_argument("--log", required=True, help="log of the session that read the constraints")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        figures = dict(line.split()[:2] for line in open(args.checks) if line.strip())
        log = open(args.log).read()
        drc_lines = open(args.drc).read().splitlines()
        pending = read_pending(args.pending)
    except (OSError, ValueError) as error:
        print(f"flow gate: FAIL {error}")
        return 1
    missing = [key for key in REQUIRED if key not in figures]
    if missing:
        print(f"flow gate: FAIL no figure for {', '.join(missing)}")
        return 1
    values = {key: float(value) for key, value in figures.items()}

    failures = []

    def require(passed, text):
        print(f"flow gate: {'pass' if passed else 'FAIL'} {text}")
        if not passed:
            failures.append(text)

    # Never excused by the pending list
    sdc_warnings = [line for line in log.splitlines() if SDC_WARNING.search(line)]
    for line in sdc_warnings[:10]:
        print(f"  {line}")
    require(not sdc_warnings, f"{len(sdc_warnings)} constraints that match nothing")
    require(values["unconstrained_endpoints"] == 0, f"{values['unconstrained_endpoints']:.0f} unconstrained endpoints")
    require(values["illegal_macros"] == 0, f"{values['illegal_macros']:.0f} illegal macros")
    require(values["unconnected_supplies"] == 0, f"{values['unconnected_supplies']:.0f} unconnected supplies")
    require(values["unrouted_nets"] == 0, f"{values['unrouted_nets']:.0f} unrouted nets")
    require(values["bare_input_ports"] == 0, f"{values['bare_input_ports']:.0f} input ports with no buffer")

    # Excused where signoff/pending lists the item
    violations = sum(1 for line in drc_lines if DRC_ENTRY.match(line))
    key = f"{DESIGN}:routing:router_violations"
    require(violations == 0 or listed(pending, key),
            f"{violations} router DRC violations" + (" (listed as pending)" if violations else ""))
    for kind, path_delay in (("setup", "setup"), ("hold", "hold")):
        for corner in ("slow", "fast"):
            slack = values[f"{kind}_wns_{corner}_ns"]
            key = f"{DESIGN}:slack:{path_delay}/func/{corner}"
            note = " (listed as pending)" if slack < 0 and listed(pending, key) else ""
            require(slack >= 0 or listed(pending, key), f"{kind} slack {slack:.3f} ns at {corner}{note}")
            for mode in TEST_MODES:
                slack = values[f"{kind}_wns_{mode}_{corner}_ns"]
                key = f"{DESIGN}:slack:{path_delay}/{mode}/{corner}"
                note = " (listed as pending)" if slack < 0 and listed(pending, key) else ""
                require(slack >= 0 or listed(pending, key), f"{kind} slack {slack:.3f} ns in {mode} at {corner}{note}")
    for mode in ["func"] + TEST_MODES:
        count = values[f"electrical_violations_{mode}"]
        key = f"{DESIGN}:electrical:{mode}"
        note = " (listed as pending)" if count and listed(pending, key) else ""
        require(count == 0 or listed(pending, key),
                f"{count:.0f} pins over their slew, capacitance or fanout limit in {mode}{note}")

    count = values["electrical_violations_scan_enable"]
    key = f"{DESIGN}:electrical:scan_enable"
    note = " (listed as pending)" if count and listed(pending, key) else ""
    require(count == 0 or listed(pending, key),
            f"{count:.0f} pins over their slew, capacitance or fanout limit with scan_en free{note}")

    print("flow gate: FAIL" if failures else "flow gate: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
