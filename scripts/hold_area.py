"""Area of the hold-repair buffers in each level's final database, against 10% of its cell area.

Run by OpenROAD's Python: openroad -python -no_splash -exit scripts/hold_area.py [LEVEL=ODB ...]
"""

import collections
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DATABASES = {
    "mvc_window": os.path.join(ROOT, "build/mvc_window/final/6_final.odb"),
    "mvc_top": os.path.join(ROOT, "build/mvc_top/final/6_final.odb"),
}
HOLD_SHARE_MAX = 0.10

# repair_timing -hold names each buffer it inserts hold<N>, and the ECO's repair on
# branches names its cells <stage>_branch_hold_<N> (mvc_hold_on_branches); no other
# instance in the netlists takes either form, so the name alone marks a hold cell.
# Delay cells that the ECO puts on clock nets belong to the clock tree.
HOLD_NAME = re.compile(r"hold\d+|\w+_branch_hold_\d+")


def measure(path):
    if not os.path.isfile(path):
        raise OSError(f"no database at {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no block")
    block = chip.getBlock()
    scale = block.getDbUnitsPerMicron() ** 2
    cell_area = 0.0
    hold_area = 0.0
    masters = collections.Counter()
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            continue
        # fill and decap cells carry supply pins only and are left out, as in the placement figures
        if all(term.getSigType() in ("POWER", "GROUND") for term in master.getMTerms()):
            continue
        area = master.getWidth() * master.getHeight() / scale
        cell_area += area
        if HOLD_NAME.fullmatch(instance.getName()):
            hold_area += area
            masters[master.getName()] += 1
    if cell_area <= 0:
        raise ValueError(f"{path} has no standard cells")
    return block.getName(), cell_area, hold_area, masters


def main(arguments):
    databases = dict(DATABASES)
    if arguments:
        databases = {}
        for argument in arguments:
            level, separator, path = argument.partition("=")
            if not separator:
                print(f"hold_area: expected LEVEL=ODB, got {argument!r}")
                return 1
            databases[level] = path

    problems = []
    shares = []
    for level, path in databases.items():
        try:
            name, cell_area, hold_area, masters = measure(path)
        except (OSError, ValueError, RuntimeError) as error:
            problems.append(f"{level}: cannot measure ({error})")
            continue
        if name != level:
            problems.append(f"{level}: {path} holds the block {name}")
        share = hold_area / cell_area
        shares.append((share, level))
        used = ", ".join(f"{count} {master}" for master, count in masters.most_common()) or "none"
        print(f"hold_area: {level}: {hold_area:.1f} of {cell_area:.1f} um2 cell area in hold buffers "
              f"({100 * share:.2f}%), {used}; read {path}")
        if share > HOLD_SHARE_MAX:
            problems.append(f"{level}: hold buffers are {100 * share:.2f}% of the cell area "
                            f"(at most {100 * HOLD_SHARE_MAX:.0f}%)")
    for problem in problems:
        print(f"hold_area: {problem}")
    worst = ", ".join(f"{level} {100 * share:.2f}%" for share, level in sorted(shares, reverse=True))
    if problems:
        print(f"hold_area: FAIL; {worst or 'nothing measured'}")
        return 1
    print(f"hold_area: PASS, hold buffers within {100 * HOLD_SHARE_MAX:.0f}% of the cell area; {worst}")
    return 0


sys.exit(main(sys.argv[1:]))
