import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# minimum areas of the kit's rule deck, in um2, by GDS layer
AREA_RULES = {
    "M1.d": ((8, 0), 0.09),
    "M2.d": ((10, 0), 0.144),
    "M3.d": ((30, 0), 0.144),
    "M4.d": ((50, 0), 0.144),
    "M5.d": ((67, 0), 0.144),
}

# shapes within this distance of a marker count towards its merged polygon
SEARCH_UM = 5.0


def markers(folder):
    files = sorted(glob.glob(os.path.join(folder, "*.lyrdb")))
    if not files:
        raise SystemExit(f"drc_partition_edges: no marker database in {folder}")
    found = []
    for path in files:
        root = ElementTree.parse(path).getroot()
        items = root.find("items")
        if items is None:
            raise SystemExit(f"drc_partition_edges: {path} has no items section")
        for item in items.findall("item"):
            rule = item.findtext("category", "").strip().strip("'")
            values = [value.text or "" for value in item.iter("value")]
            points = []
            for value in values:
                points += [(float(x), float(y)) for x, y in re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", value)]
            if not points:
                raise SystemExit(f"drc_partition_edges: a {rule} marker in {path} has no place: {values}")
            found.append((os.path.basename(path), rule, points))
    return files, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", default="build/mvc_top/final/6_final.gds")
    parser.add_argument("--drc", default="build/signoff/mvc_top/drc")
    parser.add_argument("--partition", default="mvc_window")
    args = parser.parse_args()

    files, found = markers(args.drc)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    partition = layout.cell(args.partition)
    if partition is None:
        raise SystemExit(f"drc_partition_edges: no cell {args.partition} in {args.gds}")
    outlines = [instance.bbox().to_dtype(dbu) for instance in top.each_inst() if instance.cell_index == partition.cell_index()]
    if not outlines:
        raise SystemExit(f"drc_partition_edges: {top.name} places no {args.partition}")

    failed = 0
    for source, rule, points in found:
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        box = db.DBox(min(xs), min(ys), max(xs), max(ys))
        place = f"{rule} at ({box.left:.3f}, {box.bottom:.3f}) in {source}"
        if rule not in AREA_RULES:
            print(f"drc_partition_edges: FAIL {place}: not a minimum-area rule")
            failed += 1
            continue
        if not any(outline.contains(box.p1) and outline.contains(box.p2) for outline in outlines):
            print(f"drc_partition_edges: FAIL {place}: outside every {args.partition}")
            failed += 1
            continue
        (layer_number, datatype), minimum = AREA_RULES[rule]
        layer = layout.find_layer(layer_number, datatype)
        if layer is None:
            raise SystemExit(f"drc_partition_edges: no layer {layer_number}/{datatype} in {args.gds}")
        search = box.enlarged(SEARCH_UM, SEARCH_UM).to_itype(dbu)
        shapes = db.Region(top.begin_shapes_rec_touching(layer, search)).merged()
        marker = db.Region(box.to_itype(dbu))
        touching = shapes.interacting(marker)
        if touching.is_empty():
            print(f"drc_partition_edges: FAIL {place}: no {rule[:2]} shape there in the full layout")
            failed += 1
            continue
        area = min(polygon.area() for polygon in touching.each()) * dbu * dbu
        verdict = "pass" if area >= minimum else "FAIL"
        if area < minimum:
            failed += 1
        print(f"drc_partition_edges: {verdict} {place}: {area:.4f} um2 in the full layout (at least {minimum})")

    print(f"drc_partition_edges: {len(found)} markers in {len(files)} files, {failed} not explained")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
