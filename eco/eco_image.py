"""Picture of a metal-only ECO: the wires that it added and removed, over the cell outlines.

Run with klayout -zz -r. Reads the DEF of the start (ECO_START_DEF) and of the ECO
(ECO_FINAL_DEF) with the LEF files of IMAGE_LEFS, takes the difference of every routing and via
layer between them, and draws the added wires in red and the removed ones in blue over the cell
outlines, with the cells whose DEF name matches ECO_TAKEN (a regular expression, the taken spare
cells) filled in orange. The view is the box of all differences with a margin, so wires that the
router changed far from the edit (ripped-up neighbours) widen it, or ECO_WINDOW (x1 y1 x2 y2 in um). Writes IMAGE_PNG and prints
the box and the counts; it fails when the two layouts do not differ.
"""
import os
import re
import sys

import pya

lef_files = os.environ["IMAGE_LEFS"].split()
png_file = os.environ["IMAGE_PNG"]
taken = re.compile(os.environ.get("ECO_TAKEN", r"^$"))
margin_um = float(os.environ.get("ECO_MARGIN_UM", "40"))


def load(def_file):
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE"
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.instance_property_name = "inst"
    layout = pya.Layout()
    layout.read(def_file, options)
    return layout


def routing_layers(layout):
    """Routing and via shapes of nets, by layer name, leaving pins, labels and outlines out."""
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = info.name or ""
        if not re.match(r"^(Metal[1-5]|Via[1-4])", name):
            continue
        if ".PIN" in name or "LABEL" in name or "OBS" in name or ".BLK" in name:
            continue
        layers.setdefault(name, []).append(index)
    return layers


def region(layout, indexes):
    result = pya.Region()
    top = layout.top_cell()
    for index in indexes:
        result += pya.Region(top.begin_shapes_rec(index))
    return result.merged()


start = load(os.environ["ECO_START_DEF"])
final = load(os.environ["ECO_FINAL_DEF"])

start_layers = routing_layers(start)
final_layers = routing_layers(final)
if not final_layers:
    print("FAIL: no routing layer in the ECO's DEF")
    sys.exit(1)
added = pya.Region()
removed = pya.Region()
for name in sorted(set(start_layers) | set(final_layers)):
    before = region(start, start_layers.get(name, []))
    after = region(final, final_layers.get(name, []))
    added += after - before
    removed += before - after
added.merge()
removed.merge()
if added.is_empty() and removed.is_empty():
    print("FAIL: the two layouts have the same wires")
    sys.exit(1)

dbu = final.dbu
box = (added + removed).bbox()
print(f"differences: {added.count()} added and {removed.count()} removed shapes, box "
      f"({box.left * dbu:.1f}, {box.bottom * dbu:.1f}) to ({box.right * dbu:.1f}, {box.top * dbu:.1f}) um")

# Taken cells, from the DEF instance names.
top = final.top_cell()
taken_region = pya.Region()
taken_names = []
for instance in top.each_inst():
    name = instance.property("inst")
    if name is not None and taken.search(str(name)):
        taken_region.insert(instance.bbox())
        taken_names.append(str(name))
print(f"taken cells drawn: {len(taken_names)}")

# A layout of its own for the picture: cell outlines, taken cells, added and removed wires.
picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell("eco")
outline = picture.layer(pya.LayerInfo(1, 0, "cells"))
filled = picture.layer(pya.LayerInfo(2, 0, "taken"))
new = picture.layer(pya.LayerInfo(3, 0, "added"))
old = picture.layer(pya.LayerInfo(4, 0, "removed"))
window = box.enlarged(int(margin_um / dbu), int(margin_um / dbu))
if os.environ.get("ECO_WINDOW"):
    x1, y1, x2, y2 = (float(value) / dbu for value in os.environ["ECO_WINDOW"].split())
    window = pya.Box(int(x1), int(y1), int(x2), int(y2))
print(f"window ({window.left * dbu:.1f}, {window.bottom * dbu:.1f}) to ({window.right * dbu:.1f}, {window.top * dbu:.1f}) um")
outline_index = next((i for i in final.layer_indexes() if final.get_info(i).name == "OUTLINE"), None)
if outline_index is None:
    print("FAIL: no cell outlines in the ECO's DEF")
    sys.exit(1)
cells = pya.Region(top.begin_shapes_rec_touching(outline_index, window))
cell.shapes(outline).insert(cells)
cell.shapes(filled).insert(taken_region)
cell.shapes(new).insert(added)
cell.shapes(old).insert(removed)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
colours = {"cells": ("#9090a0", 1, True), "taken": ("#f0a020", 0, False),
           "added": ("#d02020", 0, False), "removed": ("#2040d0", 0, False)}
for layer_name, (colour, pattern, transparent) in colours.items():
    properties = pya.LayerPropertiesNode()
    info = next(picture.get_info(i) for i in picture.layer_indexes() if picture.get_info(i).name == layer_name)
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(window.left * dbu, window.bottom * dbu, window.right * dbu, window.top * dbu))
width = 1200
height = max(300, min(1200, round(width * window.height() / max(1, window.width()))))
view.save_image(png_file, width, height)
print(f"written {png_file}")
