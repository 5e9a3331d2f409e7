import re

import pya

# variables from klayout -rd: layout_file (DEF), lefs, out

sizes = {}
for lef in lefs.split():
    with open(lef) as stream:
        macro = None
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None

with open(layout_file) as stream:
    text = stream.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("placed")
layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "cells", "macros", "blockages", "pins"])}
top.shapes(layers["die"]).insert(pya.Box(*die))

# components: cells and macros by their outline, turned as placed
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placement = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
for record in section.split(";"):
    found = placement.search(record)
    if not found or found.group(2) not in sizes:
        continue
    width, height = (value * units for value in sizes[found.group(2)])
    if found.group(5) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(found.group(3)), int(found.group(4))
    kind = "macros" if width * height > 400 * units * units else "cells"
    top.shapes(layers[kind]).insert(pya.Box(x, y, x + int(width), y + int(height)))

# placement blockages and pins
if "\nBLOCKAGES" in text:
    section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
    for record in section.split(";"):
        if "PLACEMENT" in record:
            for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", record):
                top.shapes(layers["blockages"]).insert(pya.Box(*[int(value) for value in box]))
section = text[text.index("\nPINS"):text.index("END PINS")]
mark = int(4 * units)
for x, y in re.findall(r"PLACED \( (-?\d+) (-?\d+) \)", section):
    x, y = int(x), int(y)
    top.shapes(layers["pins"]).insert(pya.Box(x - mark, y - mark, x + mark, y + mark))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
styles = {"die": (0x000000, 1), "cells": (0x7f9fdf, 0), "macros": (0xd07040, 0),
          "blockages": (0x40a040, 5), "pins": (0xd02020, 0)}
for number, name in enumerate(["die", "cells", "macros", "blockages", "pins"]):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    color, dither = styles[name]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

longer = max(die[2] - die[0], die[3] - die[1])
width = int(1000 * (die[2] - die[0]) / longer)
height = int(1000 * (die[3] - die[1]) / longer)
view.save_image(out, width, height)
