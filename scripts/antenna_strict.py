"""Antenna ratios of a GDS with a diode counted only from the metal that joins it.

The kit's antenna deck gives a net a diode for every layer once any layer
joins one, so a piece of metal that reaches its diode only through a higher
layer passes there. This script writes a copy of the kit's deck into the
output folder at run time, with three edits: the diode flag is never set (so
the limit of Ant.b applies to every gate), each layer's ratio takes the
diode's area as the net is joined up to that layer, and a net with more than
0.16 um2 of diode joined at that layer adds no metal of that layer. It runs
KLayout on the GDS with the whole layout, inside the partitions and SRAMs
too, and fails on any marker, on a missing or unreadable report, on a deck
whose lines no longer match the edits, on a crash and on a time-out.
"""
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# each edit must match the kit's deck exactly this many times
EDITS = [
    ("diode flag", "area(d) > 0.16 ? 1 : 0", lambda deck_dir: "0", 1),
    ("diode joined at each layer", "{ var =>", lambda deck_dir: '{ "d" => diode, var =>', 1),
    ("layer area behind a diode", "area(#{var})", lambda deck_dir: "area(d) > 0.16 ? 0 : area(#{var})", 1),
]
SCRIPT_DIR = re.compile(r"^( *)script_dir = .*$", re.MULTILINE)

# the cumulative metal and via rules, whose markers this check reports
RULE = re.compile(r"^Ant\.[a-f](_\w+)?$")
WANTED = [f"Ant.b_{layer}" for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]


def fail(message):
    print(f"antenna_strict: {message}")
    print("ANTENNA FAIL")
    sys.exit(1)


def strict_deck(pdk_root, out):
    source = os.path.join(pdk_root, DECK)
    try:
        with open(source) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the kit's deck: {error}")
    deck_dir = os.path.dirname(source)
    for name, old, new, times in EDITS:
        found = text.count(old)
        if found != times:
            fail(f"edit '{name}': '{old}' found {found} times in {source}, expected {times}")
        text = text.replace(old, new(deck_dir))
    text, count = SCRIPT_DIR.subn(lambda match: f"{match.group(1)}script_dir = '{deck_dir}'", text)
    if count != 1:
        fail(f"script_dir set {count} times in {source}, expected once")
    path = os.path.join(out, "strict.drc")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the report {path}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"{path} has no categories or no items section")
    names = {category.findtext("name", "").strip().strip("'") for category in categories.iter("category")}
    missing = [name for name in WANTED if name not in names]
    if missing:
        fail(f"{path} lacks the rules {', '.join(missing)}")
    markers = []
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip().strip("'")
        if not RULE.match(rule):
            fail(f"unknown category {rule!r} in {path}")
        values = [value.text or "" for value in item.iter("value")]
        points = []
        for value in values:
            points += [(float(x), float(y)) for x, y in re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", value)]
        if not points:
            fail(f"a {rule} marker in {path} has no place: {values}")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        markers.append((rule, min(xs), min(ys), max(xs), max(ys)))
    return sorted(names), markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=3 * 3600, help="seconds")
    parser.add_argument("--report-only", action="store_true", help="judge an earlier run's report")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = os.path.abspath(os.path.join(args.out, "antenna.lyrdb"))
    if not args.report_only:
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            fail("PDK_ROOT is not set")
        if not os.path.isfile(args.gds):
            fail(f"no GDS {args.gds}")
        deck = strict_deck(pdk_root, args.out)
        if os.path.exists(report):
            os.remove(report)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                   "-rd", f"topcell={args.topcell}", "-rd", f"report={report}",
                   "-rd", f"threads={args.threads}", "-rd", f"log={os.path.abspath(os.path.join(args.out, 'antenna.log'))}"]
        start = time.time()
        with open(os.path.join(args.out, "klayout.out"), "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            except FileNotFoundError:
                fail("klayout is not on PATH")
            except subprocess.TimeoutExpired:
                fail(f"klayout did not end within {args.timeout:.0f} s")
        if result.returncode != 0:
            fail(f"klayout ended with status {result.returncode} (see {args.out}/klayout.out)")
        print(f"antenna_strict: klayout ran {time.time() - start:.0f} s on {args.gds}, cell {args.topcell}")

    names, markers = read_report(report)
    counts = {}
    for rule, *_ in markers:
        counts[rule] = counts.get(rule, 0) + 1
    print(f"antenna_strict: {len(names)} rules in the report")
    for rule, x0, y0, x1, y1 in markers:
        print(f"marker {rule} at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
    if markers:
        summary = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
        print(f"ANTENNA FAIL {args.topcell}: {len(markers)} markers ({summary})")
        sys.exit(1)
    print(f"ANTENNA PASS {args.topcell}: no marker")


if __name__ == "__main__":
    main()
