#!/usr/bin/env python3
"""Clock insertion delay and skew per domain across both levels, from the flat sessions' register latencies."""

import argparse
import collections
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
INSERTION_MAX_NS = {"partition": 5.1, "top": 3.0}
SKEW_MAX_NS = 0.6
NEAR = 1e-4

# clk_ctl is bypassed to clk_core in shift mode, so its registers count as clk_core there
DOMAINS = {
    "func": {"clk_core": {"partition", "top"}, "clk_ctl": {"top"}, "clk_mem": {"top"}, "clk_vout": {"top"}},
    "shift": {"clk_core": {"partition", "top"}, "clk_mem": {"top"}, "clk_vout": {"top"}},
}


def read_latencies(path):
    """{clock: [(level, pin, latency)]} with the latency midway between early and late, and the unclocked pins."""
    domains = collections.defaultdict(list)
    unclocked = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n")
        if header != "clock\tlevel\tpin\tearly_ns\tlate_ns":
            raise ValueError(f"{path} has the header {header!r}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[1] not in INSERTION_MAX_NS:
                raise ValueError(f"{path} line {number} cannot be read: {line!r}")
            clock, level, pin, early, late = fields
            if clock == "-":
                unclocked.append(pin)
                continue
            domains[clock].append((level, pin, (float(early) + float(late)) / 2))
    return domains, unclocked


def judge(mode, corner, domains, unclocked):
    rows = []
    problems = []
    if unclocked:
        problems.append(f"{mode} {corner}: registers without a clock: {len(unclocked)}, first {unclocked[0]}")
    for clock in sorted(set(domains) | set(DOMAINS[mode])):
        sinks = domains.get(clock, [])
        levels = {level for level, _, _ in sinks}
        for level in sorted(DOMAINS[mode].get(clock, set()) - levels):
            problems.append(f"{mode} {corner}: {clock} reaches no {level} register")
        if not sinks:
            continue
        early = min(sinks, key=lambda sink: sink[2])
        late = max(sinks, key=lambda sink: sink[2])
        skew = late[2] - early[2]
        for level in sorted(levels):
            latest = max((sink for sink in sinks if sink[0] == level), key=lambda sink: sink[2])
            count = sum(sink[0] == level for sink in sinks)
            rows.append((mode, corner, clock, level, count, latest[2]))
            if latest[2] > INSERTION_MAX_NS[level] + NEAR:
                problems.append(f"{mode} {corner}: {clock} insertion {latest[2]:.3f} ns at {level} "
                                f"register {latest[1]} (at most {INSERTION_MAX_NS[level]} ns)")
        rows.append((mode, corner, clock, "skew", len(sinks), skew))
        if skew > SKEW_MAX_NS + NEAR:
            problems.append(f"{mode} {corner}: {clock} skew {skew:.3f} ns between {early[1]} ({early[2]:.3f}) "
                            f"and {late[1]} ({late[2]:.3f}) (at most {SKEW_MAX_NS} ns)")
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", type=pathlib.Path, default=ROOT / "build/flat_timing",
                        help="the folder that scripts/flat_timing.py wrote")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    options = parser.parse_args()

    rows = []
    problems = []
    for mode in options.modes:
        for corner in options.corners:
            path = options.results / mode / corner / "latency.tsv"
            try:
                domains, unclocked = read_latencies(path)
            except (OSError, ValueError) as error:
                problems.append(f"{mode} {corner}: cannot read the latencies ({error})")
                continue
            found, missed = judge(mode, corner, domains, unclocked)
            rows += found
            problems += missed

    print(f"{'mode':6} {'corner':16} {'clock':9} {'figure':21} {'registers':>9} {'ns':>7}")
    for mode, corner, clock, level, count, value in rows:
        figure = "skew" if level == "skew" else f"insertion, {level}"
        print(f"{mode:6} {corner:16} {clock:9} {figure:21} {count:9d} {value:7.3f}")
    for problem in problems:
        print(f"clock_tree: {problem}")
    skews = [row for row in rows if row[3] == "skew"]
    worst = max(skews, key=lambda row: row[5], default=None)
    words = f"worst skew {worst[5]:.3f} ns ({worst[2]}, {worst[0]} {worst[1]})" if worst else "no latency read"
    if problems:
        print(f"clock_tree: FAIL; {words}")
        return 1
    print(f"clock_tree: PASS, {len(skews)} domains within {SKEW_MAX_NS} ns skew and their insertion limits; {words}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
