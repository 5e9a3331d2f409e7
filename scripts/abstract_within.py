#!/usr/bin/env python3
"""Whether a block's new abstract fits a layout made with its old one.

A top whose stages were taken over from a run on an earlier abstract of a
partition may read the new abstract into its final database only if the
pins are the same shapes and every obstruction of the new abstract lies
inside one of the old abstract's on the same layer: the top's wires then
keep clear of the new obstructions too. Exit 0 when it fits, 1 when it
does not, 2 when a file cannot be read.
"""

import argparse
import re
import sys


def read_abstract(path, macro):
    """({pin: sorted [(layer, rect)]}, {layer: [rect]}) of one MACRO."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"abstract_within: cannot read {path}: {error}") from None
    found = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not found:
        print(f"abstract_within: no MACRO {macro} in {path}")
        sys.exit(2)
    body = found.group(1)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pins[pin.group(1)] = sorted(shapes(pin.group(2), path))
    obstructions = {}
    for block in re.finditer(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M):
        for layer, rect in shapes(block.group(1), path):
            obstructions.setdefault(layer, []).append(rect)
    return pins, obstructions


def shapes(text, path):
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                rect = tuple(float(word) for word in words[1:5])
            except ValueError:
                print(f"abstract_within: unread line in {path}: {line.strip()}")
                sys.exit(2)
            if layer is None or len(rect) != 4:
                print(f"abstract_within: unread line in {path}: {line.strip()}")
                sys.exit(2)
            yield layer, rect
        elif words[0] in ("POLYGON", "VIA"):
            print(f"abstract_within: {words[0]} shapes are not read: {line.strip()} in {path}")
            sys.exit(2)


def inside(rect, outer):
    return (outer[0] <= rect[0] and outer[1] <= rect[1] and rect[2] <= outer[2] and rect[3] <= outer[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="the abstract the layout was made with")
    parser.add_argument("new", help="the abstract to read into it")
    parser.add_argument("--macro", default="mvc_window")
    options = parser.parse_args()
    old_pins, old_obstructions = read_abstract(options.old, options.macro)
    new_pins, new_obstructions = read_abstract(options.new, options.macro)
    problems = []
    if not new_pins:
        problems.append("the new abstract has no pins")
    for pin in sorted(set(old_pins) | set(new_pins)):
        if old_pins.get(pin) != new_pins.get(pin):
            problems.append(f"pin {pin} differs")
    count = 0
    for layer, rects in sorted(new_obstructions.items()):
        for rect in rects:
            count += 1
            if not any(inside(rect, outer) for outer in old_obstructions.get(layer, [])):
                problems.append(f"obstruction {rect} on {layer} is not inside the old abstract's")
    for problem in problems:
        print(f"abstract_within: {problem}")
    if problems:
        print(f"abstract_within: FAIL, {len(problems)} differences")
        return 1
    print(f"abstract_within: PASS, {len(new_pins)} pins the same, {count} obstructions inside the old ones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
