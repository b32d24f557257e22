#!/usr/bin/env python3
"""The ten worst setup and hold endpoints of a sign-off run, read from the
path reports that it writes for each mode and corner (timing/MODE/CORNER/
setup.rpt and hold.rpt). Those reports hold the worst few paths of each
path group, so the lists are the worst of what sign-off reported, each
endpoint once at its worst mode and corner."""

import argparse
import pathlib
import re
import sys

MODES = ["func", "shift", "capture", "tap", "bist"]


def read_report(path):
    """Endpoint, path group and slack of each path in one report."""
    paths = []
    endpoint = group = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("Endpoint:"):
            endpoint = line.split()[1]
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        elif re.search(r"slack \((MET|VIOLATED)", line):
            if endpoint is None or group is None:
                raise ValueError(f"{path}:{number}: slack without an endpoint")
            paths.append((float(line.split()[0]), endpoint, group))
            endpoint = group = None
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's --out folder")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    timing = pathlib.Path(args.run) / "timing"
    status = 0
    for check in ("setup", "hold"):
        found = []
        reports = 0
        for mode in MODES:
            corners = sorted(p for p in (timing / mode).glob("*") if p.is_dir()) if (timing / mode).is_dir() else []
            if not corners:
                print(f"worst endpoints: FAIL, no corner of mode {mode} in {timing}")
                return 1
            for corner in corners:
                report = corner / f"{check}.rpt"
                if not report.is_file():
                    print(f"worst endpoints: FAIL, {report} is missing")
                    return 1
                try:
                    paths = read_report(report)
                except ValueError as error:
                    print(f"worst endpoints: FAIL, {error}")
                    return 1
                if not paths:
                    print(f"worst endpoints: FAIL, {report} holds no path")
                    return 1
                reports += 1
                found += [(slack, endpoint, group, mode, corner.name) for slack, endpoint, group in paths]
        print(f"{check}: the {args.count} worst endpoints of {len(found)} paths in {reports} reports of {args.run}")
        print("slack_ns  endpoint  path_group  modes and corners at that slack")
        worst = {}
        for slack, endpoint, group, mode, corner in found:
            if endpoint not in worst or slack < worst[endpoint][0]:
                worst[endpoint] = (slack, group, [])
        for slack, endpoint, group, mode, corner in found:
            if slack == worst[endpoint][0]:
                worst[endpoint][2].append(f"{mode}/{corner.split('_')[0]}")
        ranked = sorted(worst.items(), key=lambda item: (item[1][0], item[0]))[:args.count]
        for endpoint, (slack, group, where) in ranked:
            print(f"{slack:.4f}  {endpoint}  {group}  {' '.join(where)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
