import sys

from openroad import Design, Tech

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.03
PLAIN_CHANNEL_MAX_UM = 40.0

if len(sys.argv) != 2:
    sys.exit("usage: openroad -python -exit channels.py LEVEL_FLOORPLAN.odb")
path = sys.argv[1]

tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
if block is None:
    print(f"channels: FAIL, no block in {path}")
    sys.exit(1)
level = block.getName()
dbu = block.getDbUnitsPerMicron()
failures = 0


def report(verdict, message):
    global failures
    failures += verdict == "FAIL"
    print(f"{verdict} {message}")


def box_of(item):
    return (item.xMin(), item.yMin(), item.xMax(), item.yMax())


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


macros = {inst.getName(): box_of(inst.getBBox()) for inst in block.getInsts()
          if inst.getMaster().isBlock() and inst.isPlaced()}
rows = [box_of(row.getBBox()) for row in block.getRows()]
core = box_of(block.getCoreArea())
if not rows:
    report("FAIL", f"{level} has no rows")

# UTILIZATION
# Standard-cell area over the rows, which cover the core less the macros and
# their halos.
if level == "tqa_channel":
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in block.getInsts() if not inst.getMaster().isBlock())
    row_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rows)
    if row_area and cell_area:
        utilization = cell_area / row_area
        verdict = "PASS" if abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE else "FAIL"
        report(verdict, f"utilization {100 * utilization:.1f}% ({cell_area / dbu ** 2:.0f} um2 of cells over "
               f"{row_area / dbu ** 2:.0f} um2 of rows), target {100 * UTILIZATION:.0f}% "
               f"+-{100 * UTILIZATION_TOLERANCE:.0f} points")
    else:
        report("FAIL", f"utilization can't be measured: {cell_area} cell area over {row_area} row area")

# GAPS
# A gap faces two macros, or a macro and the core edge, with no third macro in
# it. A gap that holds rows is a logic channel (the top's spine, vertical
# channel and logic gap). One without rows carries only wires and is a plain
# channel.
gaps = []
names = sorted(macros)
for index, first in enumerate(names):
    for second in names[index + 1:]:
        a, b = macros[first], macros[second]
        x0, x1 = max(a[0], b[0]), min(a[2], b[2])
        y0, y1 = max(a[1], b[1]), min(a[3], b[3])
        if x0 < x1 and y1 < y0:
            gaps.append((f"{first} to {second}", (x0, y1, x1, y0), y0 - y1))
        elif y0 < y1 and x1 < x0:
            gaps.append((f"{first} to {second}", (x1, y0, x0, y1), x0 - x1))
    a = macros[first]
    for side, gap in (("west", (core[0], a[1], a[0], a[3])), ("east", (a[2], a[1], core[2], a[3]))):
        if gap[0] < gap[2]:
            gaps.append((f"{first} to the core's {side} edge", gap, gap[2] - gap[0]))
    for side, gap in (("south", (a[0], core[1], a[2], a[1])), ("north", (a[0], a[3], a[2], core[3]))):
        if gap[1] < gap[3]:
            gaps.append((f"{first} to the core's {side} edge", gap, gap[3] - gap[1]))

if len(macros) < 2:
    report("FAIL", f"{level} has {len(macros)} placed macros, so no channel between them")

plain = 0
for name, gap, separation in gaps:
    if any(overlaps(box, gap) for other, box in macros.items() if other not in name.split(" to ")):
        continue
    width = separation / dbu
    row_count = sum(1 for row in rows if overlaps(row, gap))
    if row_count:
        print(f"INFO {name}: {width:.2f} um with {row_count} rows, logic")
        continue
    plain += 1
    verdict = "PASS" if width < PLAIN_CHANNEL_MAX_UM else "FAIL"
    report(verdict, f"plain channel {name}: {width:.2f} um (limit {PLAIN_CHANNEL_MAX_UM:.0f} um)")

if not plain:
    report("FAIL", f"{level} has no plain channel to measure")

print(f"channels {level}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
