import pya

# SETTINGS
# Each metal is filled with squares of its own size and pitch (um), kept a margin away from its
# drawn shapes. GDS layer numbers are the kit's; datatype 22 is the filler purpose.
FILLS = {
    "Metal1": dict(layer=8, width=2.4, height=2.4, pitch_x=3.0, pitch_y=3.0, margin=0.6),
    # Metal2 and Metal3 carry most of the routing. With 2 um squares Metal2 stood at 30.96% over
    # the die (35% at least), and Metal2 in 12 and Metal3 in 1 of the 800 um windows under 25%
    # (run 008). Smaller squares, closer to the wires (MFil.c: 0.42 um), fit between them, and
    # 1 um squares (MxFil.a1) take the gaps left, 0.42 um (MxFil.b) from the first squares.
    "Metal2": dict(layer=10, width=1.6, height=1.6, pitch_x=2.05, pitch_y=2.05, margin=0.45,
                   spacing=0.45, small=(1.0, 1.45)),
    "Metal3": dict(layer=30, width=1.6, height=1.6, pitch_x=2.05, pitch_y=2.05, margin=0.45,
                   spacing=0.45, small=(1.0, 1.45)),
    "Metal4": dict(layer=50, width=2.0, height=2.0, pitch_x=3.0, pitch_y=3.0, margin=0.6),
    "Metal5": dict(layer=67, width=2.0, height=2.0, pitch_x=3.0, pitch_y=3.0, margin=0.6),
    "TopMetal1": dict(layer=126, width=6.0, height=6.0, pitch_x=10.0, pitch_y=10.0, margin=3.5),
    "TopMetal2": dict(layer=134, width=6.0, height=6.0, pitch_x=10.0, pitch_y=10.0, margin=3.5),
}
# Activ and GatPoly are filled together in the kit's own pattern: a 3.4 um Activ square with a
# 5 x 1.4 um GatPoly strip across it, which overhangs the square by 0.8 um at each end (GFil.j
# wants 0.18). Columns are 5 um apart and each is shifted 2.5 um up from the one before. Fill
# laid out on two unrelated grids crossed the squares at random and broke GFil.j 52,996 times
# on a trial GDS. The margin is the largest front-end spacing that AFil and GFil name (AFil.i).
FRONT_END_TILE = dict(footprint=(5.0, 3.4), row_step=(5.0, 2.5), column_step=(0.0, 5.0), margin=1.5,
                      shapes=[(1, 0.8, 0.0, 4.2, 3.4), (5, 0.0, 1.0, 5.0, 2.4)])
EDGE_SEAL = 39
NO_FILL = 23

layout = pya.Layout()
layout.read(input)  # noqa: F821 - set by klayout -rd
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# KEEP-OUTS
# Macros and pads are not flattened. Their outlines keep every fill out, except over SRAMs on
# Metal5 and the top metals, which the SRAM leaves free. Standard cells keep out the front-end
# fill and Metal1.
macro_boxes = pya.Region()
sram_boxes = pya.Region()
cell_boxes = pya.Region()
hard_cells = set()
seal_cells = set()
for instance in top.each_inst():
    cell = instance.cell
    box = pya.Region(instance.bbox())
    if cell.name.startswith("RM_IHPSG13"):
        sram_boxes += box
        hard_cells.add(cell.cell_index())
    elif cell.name.startswith("sg13g2_") and not cell.name.startswith("sg13g2_IO") \
            and not cell.name.startswith("sg13g2_Corner") and not cell.name.startswith("sg13g2_Filler"):
        cell_boxes += box
    elif cell.name.startswith("VIA"):
        continue
    elif "seal" in cell.name.lower():
        seal_cells.add(cell.cell_index())
    else:
        macro_boxes += box
        hard_cells.add(cell.cell_index())
macro_boxes.merge()
sram_boxes.merge()
cell_boxes.merge()


def drawn(layer, datatype=0):
    iterator = top.begin_shapes_rec(layout.layer(layer, datatype))
    iterator.unselect_cells(list(hard_cells))
    return pya.Region(iterator)


edge_seal = pya.Region(top.begin_shapes_rec(layout.layer(EDGE_SEAL, 0)))
inside = edge_seal.holes().merged()
if inside.is_empty():
    raise SystemExit("no seal ring found in the layout")

# Front-end fill keeps its distance from every layer that AFil.c to AFil.i and GFil.d to GFil.f
# name, drawn anywhere outside the macros: the seal ring has Activ, Cont and pSD of its own.
FRONT_END_KEEP = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
front_end = pya.Region()
for layer, datatype in FRONT_END_KEEP:
    front_end += drawn(layer, datatype)
front_end.merge()

def array_count(cell):
    # fill_region places arrays, so each instance counts with its rows and columns.
    count = 0
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            count += instance.na * instance.nb if instance.is_regular_array() else 1
    return count


# FRONT-END FILL
rule = FRONT_END_TILE
keep_out = front_end + drawn(1, NO_FILL) + drawn(5, NO_FILL)
keep_out = keep_out.sized(um(rule["margin"])) + macro_boxes.sized(um(rule["margin"]))
keep_out += cell_boxes.sized(um(rule["margin"])) + sram_boxes.sized(um(rule["margin"]))
region = inside - keep_out
region.merge()
pattern = layout.create_cell("FILL_FrontEnd")
for layer, x1, y1, x2, y2 in rule["shapes"]:
    pattern.shapes(layout.layer(layer, 22)).insert(pya.Box(um(x1), um(y1), um(x2), um(y2)))
tile = pya.Box(0, 0, um(rule["footprint"][0]), um(rule["footprint"][1]))
top.fill_region(region, pattern.cell_index(), tile, pya.Vector(*map(um, rule["row_step"])),
                pya.Vector(*map(um, rule["column_step"])), pya.Point(0, 0), None, pya.Vector(0, 0), None)
count = array_count(pattern)
for layer, x1, y1, x2, y2 in rule["shapes"]:
    name = {1: "Activ", 5: "GatPoly"}[layer]
    area = count * (x2 - x1) * (y2 - y1)
    print(f"{name}: {count} fill shapes, {area / 1e6:.3f} mm2, fillable {region.area() * dbu * dbu / 1e6:.3f} mm2")

# METAL FILL
for name, rule in FILLS.items():
    layer = rule["layer"]
    keep_out = drawn(layer) + drawn(layer, 2) + drawn(layer, NO_FILL)
    keep_out = keep_out.sized(um(rule["margin"])) + macro_boxes.sized(um(rule["margin"]))
    if name == "Metal1":
        keep_out += cell_boxes.sized(um(rule["margin"])) + sram_boxes.sized(um(rule["margin"]))
    elif name in ("Metal2", "Metal3", "Metal4"):
        keep_out += sram_boxes.sized(um(rule["margin"]))
    region = inside - keep_out
    region.merge()

    pattern = layout.create_cell(f"FILL_{name}")
    pattern.shapes(layout.layer(layer, 22)).insert(pya.Box(0, 0, um(rule["width"]), um(rule["height"])))
    tile = pya.Box(0, 0, um(rule["width"]), um(rule["height"]))
    row_step = pya.Vector(um(rule["pitch_x"]), 0)
    column_step = pya.Vector(0, um(rule["pitch_y"]))
    remaining = pya.Region()
    spacing = um(rule.get("spacing", 0.0))
    top.fill_region(region, pattern.cell_index(), tile, row_step, column_step,
                    pya.Point(0, 0), remaining if "small" in rule else None, pya.Vector(spacing, spacing), None)
    count = array_count(pattern)
    area = count * rule["width"] * rule["height"]
    print(f"{name}: {count} fill shapes, {area / 1e6:.3f} mm2, fillable {region.area() * dbu * dbu / 1e6:.3f} mm2")

    # Gaps too narrow for the squares take the smallest square that the filler width allows,
    # each placed for its own gap. Squares of neighbouring gaps can then come closer than MxFil.b,
    # and those are taken out again.
    if "small" in rule:
        small, pitch = rule["small"]
        pattern = layout.create_cell(f"FILL_{name}_small_square")
        pattern.shapes(layout.layer(layer, 22)).insert(pya.Box(0, 0, um(small), um(small)))
        tile = pya.Box(0, 0, um(small), um(small))
        gap_fill = layout.create_cell(f"FILL_{name}_small")
        gap_fill.fill_region(remaining, pattern.cell_index(), tile, pya.Vector(um(pitch), 0), pya.Vector(0, um(pitch)),
                             None, None, pya.Vector(0, 0), None)
        gap_fill.flatten(True)
        fill_layer = layout.layer(layer, 22)
        squares = pya.Region(gap_fill.shapes(fill_layer))
        too_close = squares.space_check(spacing).polygons()
        kept = squares.not_interacting(too_close)
        gap_fill.shapes(fill_layer).clear()
        gap_fill.shapes(fill_layer).insert(kept)
        top.insert(pya.CellInstArray(gap_fill.cell_index(), pya.Trans()))
        print(f"{name}: {kept.count()} small fill shapes ({squares.count() - kept.count()} too close left out), "
              f"{kept.count() * small * small / 1e6:.3f} mm2")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821 - set by klayout -rd
