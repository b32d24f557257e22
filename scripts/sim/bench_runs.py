#!/usr/bin/env python3
"""Top-level bench runs in four states."""

import argparse
import json
import os
import signal
import subprocess
import time
from pathlib import Path

import simlib
from simlib import CheckError, say


def bench_setup():
    """Top, files, runs and clock period of the bench, as design.json gives them."""
    design = json.loads((simlib.ROOT / "design.json").read_text())
    bench = design.get("bench") or {}
    runs = bench.get("plusargs") or []
    if not bench.get("top") or not bench.get("files") or not runs:
        raise CheckError("design.json gives no bench top, files or plusargs")
    period = design["clocks"][0]["period_ns"]
    files = [str(simlib.ROOT / name) for name in bench["files"]]
    return bench["top"], files, runs, period


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def simulate_run(words, log_path, timeout):
    """Run one simulation in its own process group; return its exit code, or None past the time-out."""
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(words, cwd=simlib.ROOT, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"tool not found: {words[0]}")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def verdict(code, text):
    """PASS, or FAIL with its cause, from the exit code and the bench's own lines."""
    if code is None:
        return False, "no verdict: ran past its time-out"
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    last = lines[-1] if lines else ""
    if code == 0 and last == "BENCH PASS" and not failures:
        return True, "BENCH PASS"
    if failures:
        return False, "; ".join(failures[:3])
    if code != 0:
        return False, f"exit code {code}: {last}"
    return False, f"no BENCH PASS line, last line: {last}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="four-state simulator command with its options")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM and cell models")
    parser.add_argument("--build", default="build/sim/bench", help="folder of the logs")
    parser.add_argument("--timeout", type=int, default=300, help="seconds allowed for each run")
    parser.add_argument("--only", nargs="+", help="run only these runs, by name (test=NAME)")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    simulator = simlib.command_words(args.simulator, "simulator")
    top, bench_files, runs, period = bench_setup()
    if args.only:
        unknown = set(args.only) - {run_name(plusargs) for plusargs in runs}
        if unknown:
            raise CheckError(f"no such run in design.json: {', '.join(sorted(unknown))}")
        runs = [plusargs for plusargs in runs if run_name(plusargs) in args.only]

    # Write the source list once
    for path in args.models:
        if not Path(path).is_file():
            raise CheckError(f"model missing: {path}")
    option_file = build / "sources.f"
    option_file.write_text("\n".join(args.models + simlib.rtl_files() + bench_files) + "\n")
    say(f"{len(runs)} runs of {top}, clk at {period} ns, logs in {build}")

    # Run each in turn, with the period last as sign-off gives it
    results = []
    total_start = time.monotonic()
    for plusargs in runs:
        name = run_name(plusargs)
        words = simulator + ["-f", str(option_file), "--top", top] + plusargs.split() + [f"+period_ns={period}"]
        log_path = build / f"{name.replace('=', '_').replace(',', '_')}.log"
        start = time.monotonic()
        code = simulate_run(words, log_path, args.timeout)
        seconds = time.monotonic() - start
        passed, cause = verdict(code, log_path.read_text(errors="replace"))
        results.append((name, passed, f"{seconds:.1f} s, {cause}"))
        say(f"{name:<20} {seconds:6.1f} s  {'PASS' if passed else 'FAIL'}  {'' if passed else cause}")
    simlib.figure("bench_four_state_seconds", f"{time.monotonic() - total_start:.1f}")
    simlib.finish(results)


if __name__ == "__main__":
    simlib.main_guard(main)
