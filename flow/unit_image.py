import os
import re
import sys
from collections import Counter

import odb
import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from units import label_cells, units  # noqa: E402

database_file = os.environ["CHECK_DB"]
png_file = os.environ["IMAGE_PNG"]
width = int(os.environ.get("IMAGE_WIDTH", "1200"))
straps = os.environ.get("IMAGE_STRAPS") == "1"

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
dbu = float(block.getDbUnitsPerMicron())

# UNITS
cells, labels = label_cells(block)
counts = Counter(labels)
for index, (name, _, _) in enumerate(units):
    print(f"{name}: {counts[index]} cells")

# DRAWING
layout = kdb.Layout()
layout.dbu = 1 / dbu
top = layout.create_cell("units")
colours = {"rows": "#f2f2f2", "sram": "#e4e4e4", "outline": "#303030"}
colours.update({f"unit{index}": colour for index, (_, colour, _) in enumerate(units)})
strap_nets = {"VDD": "#ffb0b0", "VSS": "#b0c4ff"}
if straps:
    colours.update(strap_nets)
colours["text"] = "#000000"
colours["path"] = "#000000"
layers = {name: layout.layer(number, 0) for number, name in enumerate(colours, 1)}


def box_of(shape):
    return kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


die = box_of(block.getDieArea())

# Text is drawn at a fixed size in pixels, so the spacing around labels and in the legend keeps a
# floor in pixels for narrow pictures.
pixel = (die.width() * layout.dbu + 120) / width

top.shapes(layers["outline"]).insert(die)
top.shapes(layers["outline"]).insert(box_of(block.getCoreArea()))
rows = kdb.Region()
for row in block.getRows():
    rows.insert(box_of(row.getBBox()))
top.shapes(layers["rows"]).insert(rows.merged())
for inst in block.getInsts():
    kind = inst.getMaster().getType()
    if kind == "BLOCK":
        top.shapes(layers["sram"]).insert(box_of(inst.getBBox()))
        top.shapes(layers["outline"]).insert(box_of(inst.getBBox()))
        fifo = re.search(r"fifo_gen\\?\[(\d+)", inst.getName())
        corner = box_of(inst.getBBox()).to_dtype(layout.dbu)
        title = f"SRAM {fifo.group(1)}" if fifo else "SRAM"
        top.shapes(layers["text"]).insert(kdb.DText(title, corner.left + 20, corner.top - max(40, 15 * pixel)))
    elif kind.startswith("PAD") and kind != "PAD_SPACER":
        top.shapes(layers["outline"]).insert(box_of(inst.getBBox()))
for inst, label in zip(cells, labels):
    top.shapes(layers[f"unit{label}"]).insert(box_of(inst.getBBox()))

# POWER STRAPS
# A strap narrower than two pixels is widened about its centre line, since it would otherwise fade
# into the cells when the picture is scaled down.
strap_layers = ("TopMetal1", "TopMetal2")
strap_widths = {}
if straps:
    least = round(2 * pixel / layout.dbu)
    for net_name in strap_nets:
        for swire in block.findNet(net_name).getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() not in strap_layers:
                    continue
                box = box_of(wire)
                strap_widths.setdefault(net_name, Counter())[min(box.width(), box.height())] += 1
                box = box.enlarged(max(0, least - box.width()) // 2, max(0, least - box.height()) // 2)
                top.shapes(layers[net_name]).insert(box)

# WORST PATH
# A timing report in the format of report_checks may be given; the path with the least slack in it
# is drawn through the cells on it.
report_file = os.environ.get("IMAGE_PATH_REPORT")
path_note = ""
if report_file:
    worst = None
    for block_text in open(report_file).read().split("Startpoint:")[1:]:
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block_text)
        # The data path begins at the startpoint's clock pin and ends at the arrival time.
        start = block_text.split()[0]
        data = block_text.split("data arrival time")[0]
        data = data[data.find(f" {start}/"):] if f" {start}/" in data else ""
        names = re.findall(r"[v^] (\S+)/\w+ \(sg13g2_\w+\)", data)
        if slack and names and (worst is None or float(slack.group(1)) < worst[0]):
            worst = (float(slack.group(1)), names)
    if worst is None:
        raise SystemExit(f"no path found in {report_file}")
    points = []
    for name in worst[1]:
        inst = block.findInst(name) or block.findInst(re.sub(r"([\[\]])", r"\\\1", name))
        if inst is None:
            raise SystemExit(f"path cell {name} is not in the database")
        box = box_of(inst.getBBox())
        if not points or points[-1] != box.center():
            points.append(box.center())
    top.shapes(layers["path"]).insert(kdb.Path(points, round(6 / layout.dbu)))
    path_note = f"worst path, slack {worst[0]:.3f} ns, {len(points)} cells"
    print(path_note)

# LEGEND
entries = [(f"unit{index}", f"{name} ({counts[index]:,} cells)") for index, (name, _, _) in enumerate(units)]
if path_note:
    entries.append(("path", path_note))
for net_name, widths in strap_widths.items():
    strap_width = widths.most_common(1)[0][0] * layout.dbu
    entries.append((net_name, f"{net_name} straps, TopMetal1 and TopMetal2 ({strap_width:g} um)"))

outline = die.to_dtype(layout.dbu)
legend_top = outline.bottom - 120
columns = 2
column_pitch = max(1500, 400 * pixel)
row_pitch = max(110, 26 * pixel)
for index, (layer, text) in enumerate(entries):
    x = outline.left + 60 + (index % columns) * column_pitch
    y = legend_top - (index // columns) * row_pitch
    half_height = 10 if layer == "path" else 40
    top.shapes(layers[layer]).insert(kdb.DBox(x, y - half_height, x + 80, y + half_height))
    top.shapes(layers["text"]).insert(kdb.DText(text, x + 120, y - 20))

view = klay.LayoutView()
settings = {
    "background-color": "#ffffff",
    "grid-visible": "false",
    "cell-box-visible": "false",
    "text-visible": "true",
    "text-color": "#000000",
    "apply-text-trans": "false",
}
for key, value in settings.items():
    view.set_config(key, value)
view.show_layout(layout, False)
view.add_missing_layers()
names = list(colours)
properties = view.begin_layers()
while not properties.at_end():
    layer = properties.current()
    name = names[layer.source_layer - 1]
    layer.fill_color = int(colours[name][1:], 16)
    layer.frame_color = int(colours[name][1:], 16)
    layer.dither_pattern = 1 if name == "outline" else 0
    if name in strap_nets:
        layer.transparent = True
    view.set_layer_properties(properties, layer)
    properties.next()
view.max_hier()
legend_rows = (len(entries) + columns - 1) // columns
frame = kdb.DBox(outline.left - 60, legend_top - legend_rows * row_pitch, outline.right + 60, outline.top + 60)
height = round(width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image_with_options(png_file, width, height, 0, 2, 0, frame, False)
print(f"written {png_file}")
