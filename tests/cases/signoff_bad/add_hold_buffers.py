"""Writes a copy of a database with unconnected hold cells added until they make 12% of the cell area.

Run by OpenROAD's Python: openroad -python -no_splash -exit add_hold_buffers.py SOURCE.odb OUT.odb [hold|branch]
The cells are named as repair_timing -hold names its buffers (hold<N>, the default) or as the
ECO's repair on branches names its cells (eco_round_9_branch_hold_<N>).
"""

import re
import sys

import odb

SHARE = 0.12

source, target = sys.argv[1:3]
kind = sys.argv[3] if len(sys.argv) > 3 else "hold"
names = {"hold": "hold{}", "branch": "eco_round_9_branch_hold_{}"}[kind]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
master = database.findMaster("sg13g2_dlygate4sd3_1")

cell_area = 0
hold_area = 0
for instance in block.getInsts():
    cell = instance.getMaster()
    if cell.isBlock() or all(term.getSigType() in ("POWER", "GROUND") for term in cell.getMTerms()):
        continue
    area = cell.getWidth() * cell.getHeight()
    cell_area += area
    if re.fullmatch(r"hold\d+|\w+_branch_hold_\d+", instance.getName()):
        hold_area += area

# each added buffer counts in the cell area too
size = master.getWidth() * master.getHeight()
added = 0
while hold_area <= SHARE * cell_area:
    odb.dbInst_create(block, master, names.format(9000000 + added))
    hold_area += size
    cell_area += size
    added += 1
odb.write_db(database, target)
print(f"add_hold_buffers: {added} {kind} cells added, {target} written")
