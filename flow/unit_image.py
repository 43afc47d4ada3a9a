import os
import re
from collections import Counter

import odb
import klayout.db as kdb
import klayout.lay as klay

database_file = os.environ["CHECK_DB"]
png_file = os.environ["IMAGE_PNG"]
width = int(os.environ.get("IMAGE_WIDTH", "1200"))
straps = os.environ.get("IMAGE_STRAPS") == "1"

# UNITS
# Legend order. Synthesis keeps the hierarchy only in register and wrapper names, so the other
# cells take their unit from their nets below.
units = [
    ("tap line and time base", "#e6194b", r"u_core\.u_(tap_line|time_base)\."),
    ("channels and T0 capture", "#4363d8", r"u_core\.(channel_gen\[\d+\]|u_t0)\."),
    ("FIFO control and write arbiters", "#3cb44b", r"u_core\.fifo_gen\[\d+\]\."),
    ("merger", "#f58231", r"u_core\.u_merger\."),
    ("output port", "#911eb4", r"u_core\.u_out_port\."),
    ("SPI", "#17becf", r"u_core\.u_spi\."),
    ("memory BIST", "#f032e6", r"u_core\.u_mbist\."),
    ("reset and test control", "#9a6324", r"(u_core\.u_reset\.|scan_out\d+_gate)"),
    ("spare groups", "#000000", r"spare_r\d+_c\d+_"),
    ("clock tree", "#d4a000", r"(clkbuf_|clkload|clock_trunk_|clock_branch_)"),
    ("not traced", "#b0b0b0", None),
]
patterns = [(index, re.compile(pattern)) for index, (_, _, pattern) in enumerate(units) if pattern]
untraced = len(units) - 1
fixed_units = {index for index, (name, _, _) in enumerate(units) if name in ("spare groups", "clock tree")}
fanout_limit = 24                      # wider nets (resets, scan enable, test mode) carry no unit


def unit_of(name):
    name = name.replace("\\", "")
    for index, pattern in patterns:
        if pattern.match(name):
            return index
    return None


database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
dbu = float(block.getDbUnitsPerMicron())

# SEEDS
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
labels = [unit_of(inst.getName()) for inst in cells]

net_members = {}
driven = {}
for number, inst in enumerate(cells):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue
        net_members.setdefault(net.getName(), []).append(number)
        if iterm.isOutputSignal():
            driven.setdefault(number, []).append(net.getName())
net_members = {name: members for name, members in net_members.items() if len(members) <= fanout_limit}

# A cell without a unit in its name takes the unit of the hierarchical net that it drives. The rest
# take the most common unit of their neighbours, pass by pass, until no cell changes.
for number, label in enumerate(labels):
    if label is not None:
        continue
    votes = Counter(unit_of(name) for name in driven.get(number, []))
    votes.pop(None, None)
    if votes:
        labels[number] = votes.most_common(1)[0][0]

neighbours = [[] for _ in cells]
for members in net_members.values():
    for number in members:
        neighbours[number].extend(other for other in members if other != number)

for _ in range(100):
    changes = {}
    for number, label in enumerate(labels):
        if label is not None:
            continue
        votes = Counter(labels[other] for other in neighbours[number]
                        if labels[other] is not None and labels[other] not in fixed_units)
        if votes:
            changes[number] = votes.most_common(1)[0][0]
    if not changes:
        break
    for number, label in changes.items():
        labels[number] = label
labels = [untraced if label is None else label for label in labels]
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
