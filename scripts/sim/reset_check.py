#!/usr/bin/env python3
"""Four-state reset check of the RTL or a netlist."""

import argparse
import re
from pathlib import Path

import simlib
from simlib import CheckError, say

BENCH = simlib.ROOT / "tests/netlist/reset_tb.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="Verilog netlist, or a DEF that is written out as one")
    source.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json")
    parser.add_argument("--simulator", required=True, help="four-state simulator command")
    parser.add_argument("--layout-tool", default="", help="command that turns a DEF into Verilog")
    parser.add_argument("--build", default="build/sim", help="build folder")
    parser.add_argument("--omit", choices=["rst_n", "rst_reg_n", "trst_n"],
                        help="keep one reset high at power-on (a bad input)")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    simulator = simlib.command_words(args.simulator, "simulator")

    # Collect the design
    if args.rtl:
        label = "rtl"
        design = simlib.rtl_files()
        say(f"design: RTL, {len(design)} files")
    else:
        netlist = simlib.design_netlist(args.netlist, build, args.layout_tool)
        label = netlist.stem
        design = [str(netlist)]
        say(f"design: netlist {netlist}")

    # Simulate from X
    extra = [f"+omit={args.omit}"] if args.omit else []
    log = build / f"reset_{label}{'_omit_' + args.omit if args.omit else ''}.log"
    code, text = simlib.simulate(simulator, simlib.kit_models() + design + [str(BENCH)], ["reset_tb"], log,
                                 extra, args.timeout)

    # Read the verdict
    for line in text.splitlines():
        if line.startswith(("reset:", "UNKNOWN", "FAIL")):
            print("  " + line, flush=True)
    counts = re.search(r"^FIGURE reset_unknown_samples (\d+)$", text, re.M)
    summary = re.search(r"^reset: (\d+) output samples checked, (\d+) unknown, (\d+) other errors$", text, re.M)
    enable = re.search(r"^reset: tdo_en (\d+) samples checked, (\d+) high, (\d+) unknown or wrong, "
                       r"(\d+) with tdo not 0 while low$", text, re.M)
    passed = re.search(r"^RESET PASS$", text, re.M)
    if not counts or not summary or not enable:
        raise CheckError(f"the bench did not finish (exit code {code}):\n{simlib.log_tail(text)}")
    simlib.figure(f"reset_unknown_samples_{label}", counts.group(1))

    samples, unknown, errors = (int(value) for value in summary.groups())
    enable_samples, enable_high, enable_misses, tdo_misses = (int(value) for value in enable.groups())
    simlib.finish([
        ("simulator exit", code == 0, f"exit code {code}"),
        ("outputs known after reset", samples > 0 and unknown == 0,
         f"{unknown} unknown or wrong of {samples} samples of evt_valid, reg_ack, tdo, tdo_en and scan_out"),
        ("tdo_en known and high only in Shift-IR and Shift-DR",
         enable_samples > 0 and enable_high > 0 and enable_misses == 0,
         f"{enable_misses} unknown or wrong of {enable_samples} samples, {enable_high} of them high"),
        ("tdo 0 while tdo_en is low", enable_samples > 0 and tdo_misses == 0,
         f"{tdo_misses} samples with tdo not 0 while tdo_en was low"),
        ("register port and TAP reads", errors == 0, f"{errors} wrong ID or IDCODE reads"),
        ("bench verdict", bool(passed), "RESET PASS" if passed else "no RESET PASS line"),
    ])


if __name__ == "__main__":
    simlib.main_guard(main)
