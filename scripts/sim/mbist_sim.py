#!/usr/bin/env python3
"""Memory BIST simulation of a netlist through the TAP, clean and with planted SRAM faults."""

import argparse
import re
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

import simlib
from simlib import CheckError, say

BENCH = simlib.ROOT / "tests/netlist/mbist_tb.sv"
MBIST_LIMIT = 10000
MOST_AT_ONCE = 4

# March elements of the specification, Memory BIST, in the order they run
SOLID = "up (w p); up (r p, w ~p); up (r ~p, w p); down (r p, w ~p); down (r ~p, w p); up (r p)"
CHECKERBOARD = "up (w q); up (r q, w ~q); down (r ~q, w q); up (r q)"
ROWS = 256

MACROS = {64: "RM_IHPSG13_1P_256x64_c2_bm_bist",
          16: "RM_IHPSG13_1P_256x16_c2_bm_bist",
          32: "RM_IHPSG13_1P_256x32_c2_bm_bist"}


@dataclass(frozen=True)
class Fault:
    """One planted fault. A transition fault keeps its cell from changing to value."""
    kind: str
    page: int
    row: int
    bit: int = 0
    value: int = 0
    other: int = 0

    @property
    def width(self):
        return 64 if self.page < 16 else 16 if self.page < 20 else 32

    @property
    def instance(self):
        if self.page < 16:
            return f"g_bin[{self.page // 4}].u_tab_bin.g_row[{self.page % 4}].u_sram.u_macro"
        if self.page < 20:
            return f"g_bin[{self.page - 16}].u_tab_bin.u_lv_sram.u_macro"
        return "u_evt_fmt.u_sram.u_macro"

    @property
    def tag(self):
        if self.kind == "alias":
            return f"alias_p{self.page}_r{self.row}_r{self.other}"
        return f"{self.kind}{self.value}_p{self.page}_r{self.row}_b{self.bit}"

    def describe(self):
        size = f"page {self.page} (256x{self.width})"
        if self.kind == "alias":
            return f"aliased rows, {size}, rows {self.row} and {self.other}"
        if self.kind == "stuck":
            kind = f"stuck-at-{self.value}"
        else:
            kind = "no 0-to-1 transition" if self.value else "no 1-to-0 transition"
        return f"{kind}, {size}, row {self.row}, bit {self.bit}"


# Each kind on each macro size, on the first, the last and a middle row
FAULTS = [
    Fault("stuck", 6, 90, bit=37, value=0),
    Fault("stuck", 18, 255, bit=15, value=0),
    Fault("stuck", 20, 0, bit=0, value=0),
    Fault("stuck", 13, 0, bit=63, value=1),
    Fault("stuck", 16, 131, bit=4, value=1),
    Fault("stuck", 20, 255, bit=31, value=1),
    Fault("transition", 3, 255, bit=0, value=1),
    Fault("transition", 19, 0, bit=8, value=1),
    Fault("transition", 20, 77, bit=22, value=1),
    Fault("transition", 9, 140, bit=50, value=0),
    Fault("transition", 17, 255, bit=1, value=0),
    Fault("transition", 20, 0, bit=16, value=0),
    Fault("alias", 10, 0, other=255),
    Fault("alias", 17, 64, other=65),
    Fault("alias", 20, 200, other=37),
]


def pattern(base, board, row, width):
    """Word of one operation: bit i holds base, or base ^ i[0] ^ A[0] on the checkerboard."""
    ones = (1 << width) - 1
    word = ones if base else 0
    if board:
        odd_bits = int("10" * (width // 2), 2)
        word ^= odd_bits ^ (ones if row & 1 else 0)
    return word


def operations(background, width):
    """Every operation of one group: element number, write flag, row and word."""
    elements = SOLID.split("; ") + CHECKERBOARD.split("; ")
    for number, element in enumerate(elements):
        direction, body = element.split(" ", 1)
        steps = [step.split() for step in body.strip("()").split(", ")]
        rows = range(ROWS) if direction == "up" else range(ROWS - 1, -1, -1)
        for row in rows:
            for operation, symbol in steps:
                base = background ^ symbol.startswith("~")
                yield number, operation == "w", row, pattern(base, symbol.endswith("q"), row, width)


def first_failure(fault, background, start):
    """Element and row of the first read that differs from its word, or None."""
    mask = 1 << fault.bit
    cells = [((1 << fault.width) - 1) * start] * ROWS
    if fault.kind == "stuck":
        cells[fault.row] = cells[fault.row] & ~mask | fault.value * mask
    for element, write, row, word in operations(background, fault.width):
        if not write:
            if cells[row] != word:
                return element, row
            continue
        held = cells[row]
        cells[row] = word
        if fault.kind == "stuck" and row == fault.row:
            cells[row] = word & ~mask | fault.value * mask
        elif fault.kind == "transition" and row == fault.row and bool(held & mask) != bool(fault.value):
            cells[row] = word & ~mask | held & mask
        elif fault.kind == "alias" and row in (fault.row, fault.other):
            cells[fault.row] = cells[fault.other] = word
    return None


def expected_failure(fault):
    """Address that MBIST must report first, the same for either background and start value."""
    if not (0 <= fault.bit < fault.width and 0 <= fault.row < ROWS and 0 <= fault.other < ROWS):
        raise CheckError(f"{fault.describe()} lies outside its macro")
    found = {(background, start): first_failure(fault, background, start)
             for background in (0, 1) for start in (0, 1)}
    if None in found.values():
        raise CheckError(f"the March elements miss {fault.describe()}: {found}")
    rows = {row for _, row in found.values()}
    if len(rows) != 1:
        raise CheckError(f"first failing row of {fault.describe()} depends on the start: {found}")
    elements = []
    for background in (0, 1):
        numbers = sorted({found[background, start][0] for start in (0, 1)})
        elements.append(f"{' or '.join(str(number) for number in numbers)} for p = {background}")
    return rows.pop(), ", ".join(elements)


def fault_module(fault, instance, path):
    """Write the module that plants a fault in the kit model's array between clock edges."""
    model = f"mbist_tb.dut.{instance}.i_SRAM_1P_behavioral_bm_bist"
    memory = f"{model}.memory"
    cell = f"{memory}[{fault.row}][{fault.bit}]"
    lines = [f"// generated by scripts/sim/mbist_sim.py: {fault.describe()}", "module mbist_fault;", ""]
    if fault.kind == "stuck":
        lines += [f"  always @(negedge mbist_tb.clk) {cell} = 1'b{fault.value};"]
    elif fault.kind == "transition":
        lines += ["  logic held = 1'bx;",
                  "",
                  "  // undo the change that the cell cannot make",
                  "  always @(negedge mbist_tb.clk) begin",
                  f"    if (held === 1'b{1 - fault.value} && {cell} === 1'b{fault.value}) begin",
                  f"      {cell} = 1'b{1 - fault.value};",
                  "    end",
                  f"    held = {cell};",
                  "  end"]
    else:
        lines += ["  logic       written = 1'b0;",
                  "  logic [7:0] row = 8'd0;",
                  "",
                  "  // copy a row written at the last rising edge to its twin, then note the next write",
                  "  always @(negedge mbist_tb.clk) begin",
                  f"    if (written === 1'b1 && row === 8'd{fault.row}) {memory}[{fault.other}] = {memory}[{fault.row}];",
                  f"    if (written === 1'b1 && row === 8'd{fault.other}) {memory}[{fault.row}] = {memory}[{fault.other}];",
                  f"    written = {model}.MEN_MUX & {model}.WEN_MUX;",
                  f"    row = {model}.ADDR_MUX;",
                  "  end"]
    lines += ["", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def macro_instance(fault, instances):
    """Instance name of the fault's macro in the simulated design."""
    if instances is None:
        return fault.instance
    cell = instances.get(fault.instance, ("none", None))[0]
    if cell != MACROS[fault.width]:
        raise CheckError(f"page {fault.page}: no {MACROS[fault.width]} named {fault.instance} in the netlist ({cell})")
    return "\\" + fault.instance + " "


def verdict(text, code, what):
    for line in text.splitlines():
        if line.startswith(("mbist:", "FAIL", "WINDOW")):
            print("  " + line, flush=True)
    cycles = re.search(r"^FIGURE mbist_cycles (\d+)$", text, re.M)
    window = re.search(r"^WINDOW ([\d.]+) ([\d.]+)$", text, re.M)
    passed = bool(re.search(r"^MBIST PASS$", text, re.M))
    if not cycles or not window:
        raise CheckError(f"the {what} run did not finish (exit code {code}):\n{simlib.log_tail(text)}")
    return int(cycles.group(1)), float(window.group(1)), float(window.group(2)), passed and code == 0


def fault_run(fault, instance, address, files, simulator, build, label, timeout):
    """One self-test with a planted fault; returns what the bench reported."""
    fault_file = build / f"mbist_fault_{fault.tag}.sv"
    fault_module(fault, instance, fault_file)
    start = time.monotonic()
    result = {"seconds": 0.0, "cycles": None, "page": None, "address": None, "passed": False, "lines": []}
    try:
        code, text = simlib.simulate(simulator, files + [str(fault_file)], ["mbist_tb", "mbist_fault"],
                                     build / f"mbist_{label}_fault_{fault.tag}.log",
                                     [f"+fault_page={fault.page}", f"+fault_address={address}"], timeout)
    except CheckError as error:
        result["seconds"] = time.monotonic() - start
        result["lines"] = [f"FAIL {error}"]
        return result
    result["seconds"] = time.monotonic() - start
    result["lines"] = [line for line in text.splitlines() if line.startswith(("mbist: MBIST_STATUS", "FAIL"))]
    cycles = re.search(r"^FIGURE mbist_cycles (\d+)$", text, re.M)
    status = re.search(r"^mbist: MBIST_STATUS .* first page (\d+) address (\d+)$", text, re.M)
    if cycles:
        result["cycles"] = int(cycles.group(1))
    if status:
        result["page"], result["address"] = int(status.group(1)), int(status.group(2))
    else:
        result["lines"].append(f"FAIL no MBIST_STATUS line (exit code {code}): {simlib.log_tail(text, 3)}")
    result["passed"] = code == 0 and bool(re.search(r"^MBIST PASS$", text, re.M)) and status is not None
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="Verilog netlist, or a DEF that is written out as one")
    source.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json")
    parser.add_argument("--simulator", required=True, help="four-state simulator command")
    parser.add_argument("--activity-options", required=True,
                        help="simulator options that write a SAIF file: {file}, {scope} and {from_ps} are filled in")
    parser.add_argument("--layout-tool", default="", help="command that turns a DEF into Verilog")
    parser.add_argument("--build", default="build/sim", help="build folder")
    parser.add_argument("--saif", help="activity of the self-test window (default: BUILD/mbist_NETLIST.saif)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for each simulation")
    parser.add_argument("--jobs", type=int, default=MOST_AT_ONCE,
                        help=f"simulations side by side after the clean run, at most {MOST_AT_ONCE}")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    simulator = simlib.command_words(args.simulator, "simulator")
    jobs = max(1, min(args.jobs, MOST_AT_ONCE))
    if args.rtl:
        netlist = None
        label = "rtl"
        design = simlib.rtl_files()
        say(f"design: RTL, {len(design)} files")
    else:
        netlist = simlib.design_netlist(args.netlist, build, args.layout_tool)
        label = netlist.stem
        design = [str(netlist)]
        say(f"design: netlist {netlist}")
    files = simlib.kit_models() + design + [str(BENCH)]

    # Expected first failures, from the March elements
    instances = None if netlist is None else simlib.read_instances(netlist)
    plans = []
    for number, fault in enumerate(FAULTS, 1):
        address, elements = expected_failure(fault)
        plans.append((number, fault, macro_instance(fault, instances), address, elements))
        say(f"fault run {number}: {fault.describe()}: page {fault.page} address {address} expected "
            f"(element {elements})")

    # Clean macros
    say("run 1: self-test on clean macros")
    code, text = simlib.simulate(simulator, files, ["mbist_tb"], build / f"mbist_{label}.log", (), args.timeout)
    cycles, start_ns, end_ns, clean_pass = verdict(text, code, "clean")
    simlib.figure("mbist_cycles", cycles)

    # Faults and activity side by side
    say(f"runs 2 to {len(plans) + 2}: {len(plans)} fault runs and the activity run, {jobs} at a time")
    saif = Path(args.saif).resolve() if args.saif else build / f"mbist_{label}.saif"
    saif.unlink(missing_ok=True)
    activity = args.activity_options.format(file=saif, scope="mbist_tb.dut", from_ps=round(start_ns * 1000))

    def activity_run():
        code, text = simlib.simulate(simulator, files, ["mbist_tb"], build / f"mbist_{label}_activity.log",
                                     activity.split() + [f"+stop_ns={end_ns}"], args.timeout)
        return "stopped at" in text and code == 0

    def planted_run(number, fault, instance, address, _):
        result = fault_run(fault, instance, address, files, simulator, build, label, args.timeout)
        say(f"fault run {number} ({fault.describe()}) finished in {result['seconds']:.1f} s")
        for line in result["lines"]:
            print("  " + line, flush=True)
        return result

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        activity_future = pool.submit(activity_run)
        futures = [pool.submit(planted_run, *plan) for plan in plans]
        try:
            stopped = activity_future.result()
        except CheckError as error:
            print(f"  FAIL {error}", flush=True)
            stopped = False
        results = [future.result() for future in futures]
    written = saif.is_file() and saif.stat().st_size > 0
    simlib.figure("mbist_window_ns", f"{end_ns - start_ns:.1f}")

    checks = [
        ("clean macros pass", clean_pass, "MBIST_STATUS done, no fail bit" if clean_pass else "see the log"),
        ("test length", clean_pass and cycles < MBIST_LIMIT,
         f"{cycles} clk cycles from the TAP update to the end seen on STATUS, limit {MBIST_LIMIT}"),
    ]
    for (number, fault, _, address, elements), result in zip(plans, results):
        reported = ("nothing reported" if result["page"] is None
                    else f"reported page {result['page']} address {result['address']}")
        same_length = result["cycles"] == cycles
        length = "no cycle count" if result["cycles"] is None else f"{result['cycles']} clk cycles"
        if not same_length:
            length += f" against {cycles} clean"
        ok = (result["passed"] and same_length and result["page"] == fault.page
              and result["address"] == address)
        checks.append((f"fault run {number}, {fault.describe()}", ok,
                       f"expected page {fault.page} address {address} (element {elements}), {reported}, "
                       f"{length}, {result['seconds']:.1f} s"))
    checks.append(("activity written", clean_pass and stopped and written,
                   f"{saif} ({saif.stat().st_size if written else 0} bytes)"))
    simlib.finish(checks)


if __name__ == "__main__":
    simlib.main_guard(main)
