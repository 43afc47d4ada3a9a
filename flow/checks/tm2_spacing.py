import os
import sys

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb

WIDE = 5.0            # um, a line wider than this is wide
SPACE = 5.0           # um
PARALLEL_RUN = 50.0   # um

with open(os.environ["SHAPES_FILE"]) as stream:
    dbu = 1.0 / float(stream.readline().split()[1])
    rows = [line.split() for line in stream if line.strip()]

# MERGE
# Shapes of one rail overlap and abut, so the rule is applied to merged metal as the kit deck does.
metal = kdb.Region()
for net, *box in rows:
    metal.insert(kdb.Box(*(int(value) for value in box)))
metal.merge()

# TM2.bR
# The wide part is what survives shrinking by half the width, and the space to it counts only where the
# projection is longer than the parallel run, as in the kit deck. Shielding is turned off, because
# with it a wide line hides behind its own copy in the first layer and two wide lines are never
# compared.
half = round(WIDE / 2 / dbu)
wide = metal.sized(-half).sized(half)
errors = metal.separation_check(wide, round(SPACE / dbu), False, kdb.Metrics.Projection, None,
                                round(PARALLEL_RUN / dbu) + 1, None, False)

print(f"TopMetal2 shapes {len(rows)}, merged polygons {metal.count()}, wide parts {wide.count()}")
if not rows or wide.is_empty():
    print("FAIL: TM2.bR has nothing to judge, no TopMetal2 shape or no wide line")
    sys.exit(1)
worst = None
seen = set()
for pair in errors.each():
    # A pair of wide lines is found once from each side.
    if str(pair.bbox()) in seen:
        continue
    seen.add(str(pair.bbox()))
    first, second = pair.first, pair.second
    gap = pair.distance() * dbu
    box = pair.bbox()
    centre = ((box.left + box.right) / 2 * dbu, (box.bottom + box.top) / 2 * dbu)
    print(f"violation: {gap:.3f} um at ({centre[0]:.1f}, {centre[1]:.1f}) um, run {max(first.length(), second.length()) * dbu:.1f} um")
    worst = gap if worst is None else min(worst, gap)

count = len(seen)
if count:
    print(f"FAIL: TM2.bR {count} violations, smallest space {worst:.3f} um against {SPACE} um")
    sys.exit(1)
print(f"PASS: TM2.bR no space under {SPACE} um beside lines wider than {WIDE} um over {PARALLEL_RUN} um")
