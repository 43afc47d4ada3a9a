import json
import os
import re
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from units import label_cells, units  # noqa: E402

power_dir = os.environ["POWER_DIR"]
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["CHECK_DB"])
block = database.getChip().getBlock()


def read_instances(name):
    # The names keep the netlist's escapes (clkbuf_0_u_core.fifo_gen\[0\]...), which JSON does not allow.
    with open(os.path.join(power_dir, name)) as file:
        text = file.read().replace("\\", "")
    return {entry["name"]: entry for entry in json.loads(text)}


power = read_instances("instances.json")
still = read_instances("sequential_still.json")
levels = {}
with open(os.path.join(power_dir, "tree_levels.tsv")) as file:
    for line in file:
        name, master, level = line.rstrip("\n").split("\t")
        levels[name.replace("\\", "")] = (master, int(level))
if not power or not levels:
    sys.exit("FAIL: no instance power or no clock network cell read")

cells, labels = label_cells(block)
unit_of_cell = {inst.getName().replace("\\", ""): units[label][0] for inst, label in zip(cells, labels)}


# PARTS
# Every instance falls in one part. Clock network cells are those traced from the clk pad, so the
# clock gates and their trees count there; flops split into the power of their clock pins, which
# the run with their data held still gives, and the rest.
def mw(value):
    return 1000.0 * value


parts = defaultdict(float)
by_unit = defaultdict(lambda: defaultdict(float))
tree = defaultdict(lambda: [0, 0.0])
missing = []
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    entry = power.get(name)
    if entry is None:
        missing.append(name)
        continue
    master = inst.getMaster()
    master_name = master.getName()
    dynamic = entry["internal"] + entry["switching"]
    parts["leakage"] += entry["leakage"]
    unit = unit_of_cell.get(name, "pads and macros")
    if master.getType() == "BLOCK":
        part = "SRAMs"
    elif master.getType().startswith("PAD"):
        part = "pad cells"
    elif name in levels:
        part = "clock network cells"
        level_key = (levels[name][1], master_name)
        tree[level_key][0] += 1
        tree[level_key][1] += dynamic
    elif name in still:
        clock = still[name]["internal"] + still[name]["switching"]
        parts["register clock pins"] += clock
        by_unit[unit]["register clock pins"] += clock
        part = "register data"
        dynamic -= clock
    else:
        part = "logic"
    parts[part] += dynamic
    by_unit[unit][part] += dynamic

if missing:
    sys.exit(f"FAIL: {len(missing)} instances have no power figure, e.g. {missing[0]}")

total = sum(parts.values())
order = ["clock network cells", "register clock pins", "register data", "logic", "SRAMs", "pad cells", "leakage"]
print("part\tmW\tshare")
for part in order:
    print(f"{part}\t{mw(parts[part]):.2f}\t{100 * parts[part] / total:.1f}%")
print(f"total\t{mw(total):.2f}")
print(f"core (without pad cells)\t{mw(total - parts['pad cells']):.2f}")

print("\nunit\tclock network cells\tregister clock pins\tregister data\tlogic\ttotal (mW)")
for unit, values in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
    row = [values[part] for part in order[:4]]
    print(unit + "\t" + "\t".join(f"{mw(value):.2f}" for value in row) + f"\t{mw(sum(values.values())):.2f}")

print("\nclock level\tcell\tcount\tmW")
for (level, master_name), (count, value) in sorted(tree.items()):
    print(f"{level}\t{master_name}\t{count}\t{mw(value):.3f}")
print(f"clock network cells\t{sum(count for count, _ in tree.values())}\t{mw(sum(value for _, value in tree.values())):.2f} mW")
print(f"PASS: power breakdown of {len(power)} instances")
