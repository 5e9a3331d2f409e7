#!/usr/bin/env python3
"""Largest compose line of the quad layout under each memory read order, over several seeds.

Builds the bench of design.json with Verilator, runs its case compose_rate
(model/generate_cases.py) once a seed, and reads from each log the largest
COMPOSE_CYCLES of each read order and the frames that it covers. The case
clears COMPOSE_CYCLES between two frames, runs four rounds of fields of the
four windows and reads it between two frames again. A run that does not end
in BENCH PASS, a figure or part line that is missing or unparsed, or a span
that is not whole frames fails the script. It judges no target: it prints
the figures and the lines and seeds they were taken over.
"""

import argparse
import json
import re
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tb" / "gate"))
import gate_netlist as gn  # noqa: E402

CASE = "compose_rate"
# the read orders of the case, in its order (model/generate_cases.py READ_ORDERS)
ORDERS = ("beats in turn", "beats at random", "whole bursts, first due first", "whole bursts at random")
# RATE_VIDEO of the case: 1,100 clk_vout cycles a line, 16 lines a frame, 12 active
H_TOTAL, V_TOTAL, V_ACTIVE = 1100, 16, 12
PART = re.compile(rf"^INFO {CASE} part (\d+) at ([0-9.]+) ns$")
FIGURE = re.compile(r"^INFO compose_line_cycles (\d+) in step \d+$")
RUN_SECONDS = 600


def clock_period(design, port):
    for clock in design["clocks"]:
        if clock["port"] == port:
            return float(clock["period_ns"])
    raise gn.CheckError(f"design.json: no clock {port}")


def build(work, jobs):
    design = json.loads(gn.require(ROOT / "design.json", "design.json").read_text())
    bench = design["bench"]
    # the kit cells that the RTL instantiates (clock muxes, clock gates) from
    # the Liberty functions, as scripts/scan_shift.py models them
    srams = [gn.liberty_models(work / "cells.v"), ROOT / "tb/gate/clock_gates.v"] + gn.sram_files(design["macros"])
    command = [gn.tool("verilator"), "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-j", str(jobs), "--Mdir", str(work / "obj"),
               "--top-module", bench["top"], "-o", "bench", f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}"]
    command += [str(p) for p in srams] + [str(ROOT / f) for f in design["files"] + bench["files"]]
    log = work / "build.log"
    with log.open("w") as out:
        status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    binary = work / "obj" / "bench"
    if status.returncode != 0 or not binary.exists():
        raise gn.CheckError(f"verilator build failed (log: {log})")
    return binary, clock_period(design, "clk_core")


def run(binary, period, seed, logs):
    log = logs / f"seed_{seed}.out"
    command = [str(binary), f"+test={CASE}", f"+seed={seed}", f"+period_ns={period}"]
    with log.open("w") as out:
        try:
            subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            out.write(f"\ncompose_rate.py: time-out after {RUN_SECONDS} s\n")
    return log


def read_log(log, frame_ns):
    """Per read order: (largest line, composed lines)."""
    lines = log.read_text().splitlines()
    if any(line.startswith("BENCH FAIL") for line in lines) or "BENCH PASS" not in lines:
        raise gn.CheckError(f"{log}: the run did not pass")
    parts = {}
    figures = {}
    part = None
    for number, line in enumerate(lines, 1):
        if line.startswith(f"INFO {CASE} part"):
            found = PART.match(line)
            if not found:
                raise gn.CheckError(f"{log}:{number}: unparsed line: {line}")
            part = int(found.group(1))
            parts[part] = float(found.group(2))
        elif line.startswith("INFO compose_line_cycles"):
            # the bench's step is its operation count; the figure belongs to
            # the part line before it
            found = FIGURE.match(line)
            if not found or part is None or part in figures:
                raise gn.CheckError(f"{log}:{number}: unparsed line or figure out of place: {line}")
            figures[part] = int(found.group(1))
    result = []
    for index, name in enumerate(ORDERS):
        start, end = 2 * index + 1, 2 * index + 2
        if start not in parts or end not in parts or end not in figures:
            raise gn.CheckError(f"{log}: no figure or part line for {name}")
        frames = (parts[end] - parts[start]) / frame_ns
        if abs(frames - round(frames)) > 0.01 or round(frames) < 1:
            raise gn.CheckError(f"{log}: {name}: {frames:.3f} frames between clear and read, not whole frames")
        result.append((figures[end], round(frames) * V_ACTIVE))
    return result


def report(results):
    """results: {seed: [(largest, lines) per order]}"""
    seeds = sorted(results)
    print(f"compose line cycles of the quad layout, {len(seeds)} seeds ({seeds[0]} to {seeds[-1]})")
    print(f"{'read order':32} {'largest':>8} {'seed':>5} {'median':>7} {'least':>6} {'lines':>6}")
    for index, name in enumerate(ORDERS):
        values = [results[s][index][0] for s in seeds]
        lines = sum(results[s][index][1] for s in seeds)
        worst = max(values)
        print(f"{name:32} {worst:8d} {seeds[values.index(worst)]:5d} {statistics.median(values):7.0f} "
              f"{min(values):6d} {lines:6d}")
    for seed in seeds:
        print(f"seed {seed}: " + ", ".join(f"{v} over {n} lines" for v, n in results[seed]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seeds", type=int, default=16, help="seeds 1 to N")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "compose_rate")
    parser.add_argument("--logs", type=Path, help="read the seed_N.out files here and run nothing")
    args = parser.parse_args()
    vout = clock_period(json.loads((ROOT / "design.json").read_text()), "clk_vout")
    frame_ns = H_TOTAL * V_TOTAL * vout
    try:
        if args.logs:
            logs = sorted(args.logs.glob("seed_*.out"))
            if not logs:
                raise gn.CheckError(f"{args.logs}: no seed_N.out")
        else:
            args.work.mkdir(parents=True, exist_ok=True)
            started = time.time()
            binary, period = build(args.work, args.jobs)
            with ThreadPoolExecutor(args.jobs) as pool:
                logs = list(pool.map(lambda s: run(binary, period, s, args.work),
                                     range(1, args.seeds + 1)))
            print(f"built and ran {len(logs)} seeds in {time.time() - started:.0f} s ({args.jobs} jobs)")
        results = {int(log.stem.split("_")[1]): read_log(log, frame_ns) for log in logs}
    except gn.CheckError as error:
        print(f"compose_rate: FAIL: {error}")
        return 1
    report(results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
