#!/usr/bin/env python3
"""Flat setup and hold timing of mvc_top with its four partitions, one sta session per mode and corner."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
NUMBERS = ["setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns",
           "unannotated_drivers", "unannotated_loaded_drivers", "unannotated_unloaded_drivers",
           "partially_unannotated_drivers", "unclocked_registers"]
SHOWN_PATHS = 10
VIOLATED = re.compile(r"(-?[0-9.]+) \(VIOLATED\)")


def run_session(options, mode, corner):
    folder = options.out / mode / corner
    folder.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(options.out),
                       WINDOW_RUN=str(options.window_run), TOP_RUN=str(options.top_run))
    if options.sdc:
        environment["FLAT_SDC"] = str(options.sdc)
    if options.window_spef:
        environment["WINDOW_SPEF"] = str(options.window_spef)
    command = [options.sta, "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(ROOT / "scripts" / "flat_timing.tcl")]
    with open(folder / "sta.log", "w") as log:
        try:
            return subprocess.run(command, cwd=ROOT, env=environment, stdout=log,
                                  stderr=subprocess.STDOUT, timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            log.write(f"\nflat_timing: timed out after {options.timeout} s\n")
            return "timed out"
        except OSError as error:
            log.write(f"\nflat_timing: cannot start {options.sta}: {error}\n")
            return "not started"


def read_figures(folder):
    figures = {}
    with open(folder / "slack.tsv") as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError(f"slack.tsv line {number} is not a name and a value: {line!r}")
            figures[fields[0]] = fields[1]
    if figures.get("complete") != "1":
        raise ValueError("slack.tsv is incomplete")
    return {name: float(figures[name]) for name in NUMBERS}


def violations(folder, side):
    """The worst violated endpoints over all path groups, worst first."""
    ends = []
    with open(folder / f"{side}_paths.txt") as stream:
        for line in stream:
            match = VIOLATED.search(line)
            if match:
                ends.append((float(match.group(1)), line.rstrip()))
    return [line for _, line in sorted(ends)[:SHOWN_PATHS]]


def last_words(folder):
    try:
        with open(folder / "sta.log") as stream:
            said = [line.strip() for line in stream if line.startswith(("flat_timing:", "Error"))]
    except OSError:
        return "no log"
    return said[-1] if said else "nothing said"


def judge(options, outcomes):
    problems = []
    rows = []
    for (mode, corner), outcome in outcomes.items():
        folder = options.out / mode / corner
        if outcome not in (0, 1, None):
            problems.append(f"{mode} {corner}: session ended with {outcome} ({last_words(folder)}), "
                            f"see {folder / 'sta.log'}")
            continue
        try:
            figures = read_figures(folder)
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"{mode} {corner}: cannot read the session's results ({error})")
            continue
        rows.append((mode, corner, figures))
        for side in ("setup", "hold"):
            if figures[f"{side}_wns_ns"] < 0:
                problems.append(f"{mode} {corner}: {side} WNS {figures[side + '_wns_ns']:.3f} ns, "
                                f"TNS {figures[side + '_tns_ns']:.3f} ns; worst endpoints:")
                try:
                    problems += [f"    {line}" for line in violations(folder, side)]
                except OSError as error:
                    problems.append(f"{mode} {corner}: cannot read the {side} paths ({error})")
        # drivers whose nets reach no load time nothing (scripts/flat_timing.tcl)
        missing = figures["unannotated_loaded_drivers"] + figures["partially_unannotated_drivers"]
        if missing:
            problems.append(f"{mode} {corner}: {missing:.0f} drivers with loads without full parasitics, "
                            f"see {folder / 'unannotated.txt'}")
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--window-run", type=pathlib.Path, default=ROOT / "build/signoff/mvc_window")
    parser.add_argument("--top-run", type=pathlib.Path, default=ROOT / "build/signoff/mvc_top")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/flat_timing")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--sdc", type=pathlib.Path, help="constraints in place of constraints/mvc_top_MODE.sdc")
    parser.add_argument("--window-spef", type=pathlib.Path,
                        help="the partition's parasitics at every corner in place of its run's")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--sta", default=os.environ.get("STA_EXE", "sta"))
    group = parser.add_mutually_exclusive_group()
    group.add_argument("--sessions-only", action="store_true", help="run the sessions and judge nothing")
    group.add_argument("--judge-only", action="store_true", help="judge the results already in --out")
    options = parser.parse_args()
    options.out = options.out.resolve()
    options.window_run = options.window_run.resolve()
    options.top_run = options.top_run.resolve()
    if options.sdc:
        options.sdc = options.sdc.resolve()
    if options.window_spef:
        options.window_spef = options.window_spef.resolve()

    pairs = [(mode, corner) for mode in options.modes for corner in options.corners]
    if options.judge_only:
        outcomes = {pair: None for pair in pairs}
    else:
        with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
            futures = {pair: pool.submit(run_session, options, *pair) for pair in pairs}
            outcomes = {pair: future.result() for pair, future in futures.items()}

    if options.sessions_only:
        broken = [f"{mode} {corner} ({outcome})" for (mode, corner), outcome in outcomes.items()
                  if outcome not in (0, 1)]
        if broken:
            print(f"flat_timing: ERROR, sessions did not finish: {', '.join(broken)}")
            return 1
        print(f"flat_timing: {len(pairs)} sessions finished in {options.out}")
        return 0

    rows, problems = judge(options, outcomes)
    print(f"{'mode':6} {'corner':16} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11}")
    for mode, corner, figures in rows:
        print(f"{mode:6} {corner:16} {figures['setup_wns_ns']:10.3f} {figures['setup_tns_ns']:11.3f} "
              f"{figures['hold_wns_ns']:10.3f} {figures['hold_tns_ns']:11.3f}")
    for mode, corner, figures in rows:
        print(f"flat_timing: {mode} {corner}: {figures['unannotated_drivers']:.0f} drivers without parasitics, "
              f"{figures['unannotated_unloaded_drivers']:.0f} of them reaching no load "
              f"(listed in {options.out / mode / corner / 'unannotated.txt'})")
    for problem in problems:
        print(f"flat_timing: {problem}")
    worst = {side: min(rows, key=lambda row: row[2][f"{side}_wns_ns"], default=None) for side in ("setup", "hold")}
    words = ", ".join(f"worst {side} {row[2][side + '_wns_ns']:.3f} ns ({row[0]} {row[1]})"
                      for side, row in worst.items() if row)
    if problems:
        print(f"flat_timing: FAIL, {len(rows)} of {len(pairs)} sessions read; {words or 'no slack read'}")
        return 1
    print(f"flat_timing: PASS, {len(pairs)} sessions; {words}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
