#!/usr/bin/env python3
"""Clock skew, insertion delay and SRAM clock lead per clock and corner."""

import argparse
import csv
import sys
from collections import defaultdict

# Skew among the registers of one clock, at most sign-off's bar for the
# registers on port paths
SKEW_LIMIT_NS = 0.3
# Insertion delay at the slow corner; the 5% clock-path derates then cost
# at most 0.3 ns of the 6.666 ns period
INSERTION_LIMIT_NS = 3.0
INSERTION_CORNER = "slow"
SRAM_PINS = ("/A_CLK", "/A_BIST_CLK")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", help="TSV of clock, corner, kind, pin, early_ns, late_ns")
    parser.add_argument("--figures", help="file for the FIGURE lines")
    args = parser.parse_args()

    print(f"clocks: reading {args.arrivals}")
    registers = defaultdict(list)
    srams = defaultdict(list)
    try:
        with open(args.arrivals) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        print(f"clocks: FAIL {error}")
        return 1
    for row in rows:
        try:
            mid = (float(row["early_ns"]) + float(row["late_ns"])) / 2.0
            key = (row["clock"], row["corner"])
        except (KeyError, TypeError, ValueError):
            print(f"clocks: FAIL unparsed row {row}")
            return 1
        if row["pin"].endswith(SRAM_PINS):
            srams[key].append(mid)
        else:
            registers[key].append(mid)
    if not registers:
        print("clocks: FAIL no register clock pins in the table")
        return 1

    failures = []
    figures = []
    for (clock, corner), times in sorted(registers.items()):
        low, high = min(times), max(times)
        mean = sum(times) / len(times)
        skew = high - low
        print(f"clocks: {clock} at {corner}: {len(times)} registers, insertion {low:.3f} to {high:.3f} ns "
              f"(mean {mean:.3f}), skew {skew:.3f} ns (limit {SKEW_LIMIT_NS})")
        figures.append(f"FIGURE clock_skew_{clock}_{corner}_ns {skew:.3f}")
        figures.append(f"FIGURE clock_insertion_{clock}_{corner}_ns {high:.3f}")
        if skew > SKEW_LIMIT_NS:
            failures.append(f"clock_skew:{clock}:{corner} {skew:.3f} ns over {SKEW_LIMIT_NS}")
        if corner == INSERTION_CORNER and high > INSERTION_LIMIT_NS:
            failures.append(f"clock_insertion:{clock}:{corner} {high:.3f} ns over {INSERTION_LIMIT_NS}")
        if (clock, corner) in srams:
            sram_times = srams[(clock, corner)]
            lead = mean - max(sram_times)
            print(f"clocks: {clock} at {corner}: {len(sram_times)} SRAM clock pins at "
                  f"{min(sram_times):.3f} to {max(sram_times):.3f} ns, latest {lead:.3f} ns ahead of the register mean")
            figures.append(f"FIGURE sram_clock_lead_{corner}_ns {lead:.3f}")
            if lead < 0.0:
                failures.append(f"sram_clock_lead:{corner} the SRAM clock trails the registers by {-lead:.3f} ns")

    for line in figures:
        print(line)
    if args.figures:
        with open(args.figures, "w") as out:
            out.write("\n".join(figures) + "\n")
    for failure in failures:
        print(f"clocks: FAIL {failure}")
    print("clocks: FAIL" if failures else "clocks: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
