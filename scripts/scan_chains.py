#!/usr/bin/env python3
"""Scan chain description from a stitched DEF."""

import argparse
import json
import re
import sys

CHAIN_COUNT = 16
BALANCE_PCT = 1.0
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = re.compile(r"sg13g2_df")
LOCKUP = "sg13g2_dllrq_1"
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
# the test_mode gate in front of each scan_out
GATE = re.compile(r"sg13g2_and2_")
CLOCK_GATE = re.compile(r"sg13g2_(slgcp|lgcp)")
OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO", "Q_N"}
SPECIAL_CHAINS = {"tck": 0, "clk_reg": 1}
EXCLUDED_REASON = ("falling-edge stage: the kit has no falling-edge scan flop, and a falling-edge "
                   "stage in a chain ordered by placement would lose a bit")


def fail(message):
    print(f"scan chains: FAIL {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        fail(f"the DEF has no {name} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    print(f"scan chains: reading {path}")
    text = open(path).read()
    masters = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if words[0] == "-":
            masters[words[1]] = words[2]
    port_net = {}
    net_pins = {}
    driver = {}
    for statement in section(text, "NETS"):
        head = statement.split("\n")[0].split()
        if head[0] != "-":
            continue
        net = head[1]
        pins = []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            if inst == "PIN":
                port_net[pin] = net
            else:
                pins.append((inst, pin))
                if pin in OUTPUT_PINS:
                    driver[net] = (inst, pin)
        net_pins[net] = pins
    pin_net = {}
    for net, pins in net_pins.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    return masters, port_net, net_pins, pin_net, driver


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters, port_net, net_pins, pin_net, driver = read_def(args.def_path)
    ports_of_net = {net: port for port, net in port_net.items()}

    # Clock port of a net, through buffers, inverters and clock gates
    clock_cache = {}

    def clock_of(net):
        seen = []
        polarity = 0
        while net not in ports_of_net:
            if net in clock_cache:
                port, later = clock_cache[net]
                polarity ^= later
                break
            seen.append(net)
            if net not in driver or len(seen) > 64:
                return None, 0
            inst, _ = driver[net]
            master = masters[inst]
            if INVERTER.match(master):
                polarity ^= 1
            if CLOCK_GATE.match(master):
                net = pin_net.get((inst, "CLK"))
            elif PASS_THROUGH.match(master) or INVERTER.match(master):
                net = pin_net.get((inst, "A"))
            else:
                return None, 0
            if net is None:
                return None, 0
        else:
            port = ports_of_net[net]
        return port, polarity

    def flop_clock(inst):
        port, polarity = clock_of(pin_net.get((inst, "CLK")))
        return port, polarity

    scan_flops = sorted(inst for inst, master in masters.items() if SCAN_FLOP.match(master))
    print(f"scan chains: {len(scan_flops)} scan flops")

    # Next scan element from a net: an SCD pin, a lockup latch or a scan_out
    # port, through the buffers and inverter pairs that repair may have added,
    # with the count of inversions on the way
    def next_element(net):
        found = []
        queue = [(net, 0)]
        visited = set()
        while queue:
            current, parity = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in ports_of_net and ports_of_net[current].startswith("scan_out"):
                found.append(("port", ports_of_net[current], parity))
            for inst, pin in net_pins.get(current, []):
                master = masters.get(inst, "")
                if pin == "SCD" and SCAN_FLOP.match(master):
                    found.append(("flop", inst, parity))
                elif pin == "D" and master == LOCKUP:
                    found.append(("lockup", inst, parity))
                elif pin == "A" and PASS_THROUGH.match(master):
                    out = pin_net.get((inst, "X"))
                    if out:
                        queue.append((out, parity))
                elif pin == "A" and GATE.match(master):
                    out = pin_net.get((inst, "X"))
                    if out:
                        queue.append((out, parity))
                elif pin == "A" and INVERTER.match(master):
                    out = pin_net.get((inst, "Y"))
                    if out:
                        queue.append((out, parity ^ 1))
        return found

    chains = []
    chained = {}
    for index in range(CHAIN_COUNT):
        scan_in = f"scan_in[{index}]"
        if scan_in not in port_net:
            fail(f"{scan_in} drives nothing")
        net = port_net[scan_in]
        cells = []
        segments = []
        lockups = []
        ending = None
        inverted = []
        while True:
            found = next_element(net)
            if len(found) != 1:
                fail(f"chain {index} forks or stops after {cells[-1] if cells else scan_in}: {found}")
            kind, name, parity = found[0]
            if parity:
                inverted.append(unescape(name))
            if kind == "port":
                ending = name
                break
            if kind == "lockup":
                latch_clock, _ = clock_of(pin_net.get((name, "GATE_N")))
                lockups.append({"name": unescape(name), "after": unescape(cells[-1]) if cells else None,
                                "clock": latch_clock})
                net = pin_net.get((name, "Q"))
                continue
            if name in chained:
                fail(f"{name} stands in chains {chained[name]} and {index}")
            chained[name] = index
            clock, polarity = flop_clock(name)
            if clock is None or polarity:
                fail(f"{name} in chain {index} has no rising-edge clock from a port")
            if not segments or segments[-1]["clock"] != clock:
                if segments and (not lockups or lockups[-1]["after"] != unescape(cells[-1])):
                    fail(f"chain {index} changes from {segments[-1]['clock']} to {clock} "
                         f"after {cells[-1]} without a lockup latch")
                segments.append({"clock": clock, "first": len(cells), "last": len(cells)})
            segments[-1]["last"] = len(cells)
            cells.append(name)
            net = pin_net.get((name, "Q"))
            if net is None:
                fail(f"{name} has no Q net")
        if ending != f"scan_out[{index}]":
            fail(f"chain {index} ends on {ending}")
        if re.search(r"first_stage", cells[-1]):
            fail(f"chain {index} ends on a synchronizer's first stage, {cells[-1]}")
        print(f"scan chains: chain {index:2d} {len(cells)} flops, clocks "
              f"{' '.join(s['clock'] for s in segments)}, {len(lockups)} lockup latches")
        chains.append({"index": index, "scan_in": scan_in, "scan_out": ending, "length": len(cells),
                       "segments": segments, "lockup_latches": lockups, "inverted_inputs": inverted,
                       "cells": [unescape(cell) for cell in cells]})

    # Every scan flop in one chain, the TAP and register port flops on their chains
    missing = [inst for inst in scan_flops if inst not in chained]
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
    for inst, index in chained.items():
        clock, _ = flop_clock(inst)
        if clock in SPECIAL_CHAINS and index != SPECIAL_CHAINS[clock]:
            fail(f"{inst} on {clock} stands in chain {index}, not {SPECIAL_CHAINS[clock]}")

    lengths = [chain["length"] for chain in chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / (sum(lengths) / len(lengths))
    print(f"scan chains: lengths {min(lengths)} to {max(lengths)}, spread {spread:.2f}% (limit {BALANCE_PCT}%)")
    if spread > BALANCE_PCT:
        fail(f"chain lengths spread by {spread:.2f}%")

    # Plain flops stay out of the chains only on a falling edge
    excluded = []
    for inst, master in sorted(masters.items()):
        if not PLAIN_FLOP.match(master):
            continue
        clock, polarity = flop_clock(inst)
        if not polarity:
            fail(f"{inst} is a plain flop on the rising edge of {clock}")
        excluded.append({"name": unescape(inst), "clock": clock, "edge": "falling", "reason": EXCLUDED_REASON})
        print(f"scan chains: excluded {unescape(inst)} ({EXCLUDED_REASON.split(':')[0]})")

    description = {
        "design": "irkutskel_dpp",
        "generated_by": "scripts/scan_chains.py from the stitched layout; regenerate, never edit",
        "shift": {"scan_enable": "scan_en", "active": 1, "test_mode": 1, "edge": "rising"},
        "chain_count": len(chains),
        "lockup_cell": LOCKUP,
        "chains": chains,
        "excluded": excluded,
    }
    with open(args.out, "w") as out:
        json.dump(description, out, indent=1)
        out.write("\n")
    print(f"scan chains: PASS, description in {args.out}")


if __name__ == "__main__":
    main()
