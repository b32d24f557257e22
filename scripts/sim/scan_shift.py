#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist against its chain description."""

import argparse
import json
import re
from pathlib import Path

import simlib
from simlib import CheckError, say

BENCH = simlib.ROOT / "tests/netlist/scan_tb.sv"
CHAIN_COUNT = 16
BALANCE_PCT = 1.0
FALLING_STAGES = {"tdo": "u_jtag_tap.tdo_stage", "tdo_en": "u_jtag_tap.tdo_en_stage"}
OUTPUT_PINS = ("Q", "X", "Y")


def read_description(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no scan-chain description at {path} (the chains may not be stitched yet)")
    try:
        description = json.loads(path.read_text())
        chains = description["chains"]
        lengths = {int(chain["index"]): int(chain["length"]) for chain in chains}
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"unreadable scan-chain description {path}: {error}")
    for chain in chains:
        if len(chain.get("cells", [])) != int(chain["length"]):
            raise CheckError(f"chain {chain['index']} lists {len(chain.get('cells', []))} cells "
                             f"for a length of {chain['length']}")
    return description, lengths


def stage_behind(port, instances, driver):
    """The flop that drives a port through buffers and inverters, and the nets on the way."""
    net = port
    seen = set()
    while net in driver and net not in seen:
        seen.add(net)
        name = driver[net]
        cell, pins = instances[name]
        if re.match(r"sg13g2_s?df", cell):
            return (name, cell, pins), seen
        net = pins.get("A", "")
    return None, seen


def scan_structure(netlist):
    """Count stitched scan flops, and find the flops behind tdo and tdo_en."""
    instances = simlib.read_instances(netlist)
    driver = {}
    sd_loads = {}
    scan_flops = 0
    stitched = 0
    for name, (cell, pins) in instances.items():
        for pin in OUTPUT_PINS:
            if pin in pins:
                driver[pins[pin]] = name
        if "SCD" in pins or cell.startswith("sg13g2_sdf"):
            scan_flops += 1
            net = pins.get("SCD", "")
            if net:
                stitched += 1
                sd_loads.setdefault(net, []).append(name)

    # Follow buffers and inverters back from each falling-edge port
    stages = {port: stage_behind(port, instances, driver) for port in FALLING_STAGES}
    return instances, scan_flops, stitched, sd_loads, stages


def stage_checks(port, stage, nets, description, sd_loads):
    """The falling-edge stage of a port is found and is in no chain, described or wired."""
    checks = []
    listed = [cell for entry in description["chains"] for cell in entry["cells"] if FALLING_STAGES[port] in cell]
    checks.append((f"{port} stage not described in a chain", not listed, ", ".join(listed) or "absent"))
    if stage is None:
        checks.append((f"{port} stage found", False, f"no flop drives {port} through buffers"))
        return checks
    name, cell, pins = stage
    loads = [load for net in nets | {pins.get("Q", "")} for load in sd_loads.get(net, [])]
    in_chain = bool(pins.get("SCD")) or bool(loads)
    say(f"{port} stage: {name} ({cell})")
    checks.append((f"{port} stage out of the chains", not in_chain,
                   f"{name} ({cell}), scan data {'connected' if pins.get('SCD') else 'open or absent'}, "
                   f"feeds {len(loads)} scan data pins"))
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="Verilog netlist, or a DEF that is written out as one")
    parser.add_argument("--chains", required=True, help="scan-chain description (JSON)")
    parser.add_argument("--simulator", required=True, help="four-state simulator command")
    parser.add_argument("--layout-tool", default="", help="command that turns a DEF into Verilog")
    parser.add_argument("--build", default="build/sim", help="build folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    simulator = simlib.command_words(args.simulator, "simulator")
    netlist = simlib.design_netlist(args.netlist, build, args.layout_tool)
    say(f"design: netlist {netlist}")

    # Check the netlist before simulating it
    _, scan_flops, stitched, sd_loads, stages = scan_structure(netlist)
    say(f"netlist: {scan_flops} scan flops, {stitched} with a connected scan data pin")
    if stitched == 0:
        raise CheckError(f"{netlist} has no stitched scan chain ({scan_flops} scan flops, none with its "
                         "scan data pin connected): simulate a netlist from after chain stitching")
    description, lengths = read_description(args.chains)
    say(f"description: {args.chains}, {len(lengths)} chains of {min(lengths.values())} to "
        f"{max(lengths.values())} flops")

    # Shift through every chain
    max_length = max(lengths.values())
    log = build / f"scan_{netlist.stem}.log"
    code, text = simlib.simulate(simulator, simlib.kit_models() + [str(netlist), str(BENCH)], ["scan_tb"], log,
                                 [f"+max_length={max_length + 16}", f"+seed={args.seed}"], args.timeout)
    for line in text.splitlines():
        if line.startswith("scan:"):
            print("  " + line, flush=True)
    measured = {}
    for match in re.finditer(r"^CHAIN (\d+) length (-?\d+) level (\S) ones (\d+) mismatches (\d+) unknown (\d+)$",
                             text, re.M):
        chain, length, level, ones, mismatches, unknown = match.groups()
        measured[int(chain)] = (int(length), level, int(ones), int(mismatches), int(unknown))
    if "SCAN DONE" not in text or len(measured) != CHAIN_COUNT:
        raise CheckError(f"the bench did not finish (exit code {code}):\n{simlib.log_tail(text)}")

    checks = [("simulator exit", code == 0, f"exit code {code}"),
              ("chain count", len(lengths) == CHAIN_COUNT, f"{len(lengths)} chains described, {CHAIN_COUNT} wanted")]

    # Compare each chain with its description
    for chain in range(CHAIN_COUNT):
        length, level, ones, mismatches, unknown = measured[chain]
        want = lengths.get(chain)
        described = next((entry for entry in description["chains"] if int(entry["index"]) == chain), {})
        inverted = len(described.get("inverted_inputs", [])) % 2
        ok = (length == want and ones == 1 and mismatches == 0 and unknown == 0 and level == str(inverted))
        print(f"  chain {chain:2d}: measured {length:4d}, described {want}, output level {level}, "
              f"{ones} ones, {mismatches} mismatches, {unknown} unknown", flush=True)
        checks.append((f"chain {chain}", ok, f"length {length} against {want}, random pattern "
                       f"{'intact' if mismatches == 0 and unknown == 0 else 'corrupted'}"))

    good = [measured[chain][0] for chain in range(CHAIN_COUNT) if measured[chain][0] > 0]
    spread = 100.0 * (max(good) - min(good)) / max(good) if good else 100.0
    simlib.figure("scan_chains_shifted", sum(1 for name, ok, _ in checks if name.split()[-1].isdigit() and ok))
    simlib.figure("scan_chain_max_length", max(good) if good else 0)
    simlib.figure("scan_chain_spread_pct", f"{spread:.2f}")
    checks.append(("chain balance", spread <= BALANCE_PCT, f"lengths differ by {spread:.2f}%, limit {BALANCE_PCT}%"))

    # Keep the falling-edge tdo and tdo_en stages out of every chain
    for port, (stage, nets) in stages.items():
        checks += stage_checks(port, stage, nets, description, sd_loads)
    simlib.finish(checks)


if __name__ == "__main__":
    simlib.main_guard(main)
