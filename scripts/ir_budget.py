#!/usr/bin/env python3
"""Static IR drop of the partition and the top added on each rail, against the 3% budget."""

import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ["mvc_window", "mvc_top"]
BUDGET_PCT = 3.0
NEAR = 1e-3
DROP_TEXT = re.compile(r"([-+0-9.eE]+) % \(at most ")


def read_drops(path, level):
    """{net: drop in % of the supply} from the ir check of one sign-off report."""
    with open(path) as stream:
        report = json.load(stream)
    if report.get("top") != level:
        raise ValueError(f"{path} is a report of {report.get('top')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check (verdict {report.get('verdict')})")
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path} gives no figure ir_drop_pct (ir check {check.get('status')})")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = DROP_TEXT.match(item["text"])
        if not match:
            raise ValueError(f"{path}: cannot read item {item['name']}: {item['text']!r}")
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{path} has no drop/NET item in its ir check")
    if abs(max(drops.values()) - figure) > NEAR * max(1.0, figure):
        raise ValueError(f"{path}: the worst rail gives {max(drops.values())}%, the figure {figure}%")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", type=pathlib.Path, default=ROOT / "build/signoff",
                        help="the folder that holds a sign-off run of each level")
    options = parser.parse_args()

    problems = []
    levels = {}
    for level in LEVELS:
        path = options.runs / level / "report.json"
        try:
            levels[level] = read_drops(path, level)
            print(f"ir_budget: read {path}")
        except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
            problems.append(f"{level}: cannot read the IR drop ({error})")

    # each level's worst drop is added wherever it lies, so the sum bounds the drop at any partition cell
    totals = {}
    if len(levels) == len(LEVELS):
        rails = sorted(set().union(*levels.values()))
        for rail in rails:
            missing = [level for level in LEVELS if rail not in levels[level]]
            if missing:
                problems.append(f"{rail}: no drop given for {', '.join(missing)}")
                continue
            totals[rail] = sum(levels[level][rail] for level in LEVELS)
            parts = " + ".join(f"{levels[level][rail]:.3f}% {level}" for level in LEVELS)
            print(f"ir_budget: {rail}: {parts} = {totals[rail]:.3f}%")
            if totals[rail] > BUDGET_PCT:
                problems.append(f"{rail}: {totals[rail]:.3f}% over both levels (at most {BUDGET_PCT:g}%)")

    for problem in problems:
        print(f"ir_budget: {problem}")
    words = ", ".join(f"{rail} {total:.3f}%" for rail, total in totals.items()) or "nothing added"
    if problems:
        print(f"ir_budget: FAIL; {words}")
        return 1
    print(f"ir_budget: PASS, every rail within {BUDGET_PCT:g}%; {words}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
