"""Writes copies of the partition's floorplan with a tenth of its standard cells removed, and of the top
with each partition moved 12 um further east than its west neighbour, so that the channels are 42 um.

Run by OpenROAD's Python: openroad -python -no_splash -exit spread_floorplan.py WINDOW.odb TOP.odb OUT_FOLDER
"""

import os
import sys

import odb

window_source, top_source, folder = sys.argv[1:4]
os.makedirs(folder, exist_ok=True)

database = odb.dbDatabase.create()
odb.read_db(database, window_source)
block = database.getChip().getBlock()
cells = [instance for instance in block.getInsts() if not instance.getMaster().isBlock()]
for instance in cells[::10]:
    odb.dbInst_destroy(instance)
odb.write_db(database, os.path.join(folder, "mvc_window_floorplan.odb"))

database = odb.dbDatabase.create()
odb.read_db(database, top_source)
block = database.getChip().getBlock()
step = 12 * block.getDbUnitsPerMicron()
copies = sorted((instance for instance in block.getInsts() if instance.getMaster().getName() == "mvc_window"),
                key=lambda instance: instance.getLocation()[0])
for index, instance in enumerate(copies):
    x, y = instance.getLocation()
    # a FIRM instance refuses to move
    instance.setPlacementStatus("PLACED")
    instance.setLocation(x + index * step, y)
    instance.setPlacementStatus("FIRM")
odb.write_db(database, os.path.join(folder, "mvc_top_final.odb"))
print(f"spread_floorplan: {len(cells[::10])} cells removed, {len(copies)} partitions moved, written to {folder}")
