import sys

from openroad import Design, Tech

BUDGET = 0.08

if len(sys.argv) != 2:
    sys.exit("usage: openroad -python -exit hold_area.py LEVEL.odb")
path = sys.argv[1]

tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
if block is None:
    print(f"hold_area: FAIL, no block in {path}")
    sys.exit(1)

# CELL AREA
# Fill is left out, since it is added after hold repair and holds no logic.
cell_area = 0.0
hold_area = 0.0
hold_cells = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() == "CORE_SPACER":
        continue
    area = master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2
    cell_area += area
    if inst.getName().split("/")[-1].startswith("hold"):
        hold_area += area
        count, total = hold_cells.get(master.getName(), (0, 0.0))
        hold_cells[master.getName()] = (count + 1, total + area)

for name, (count, area) in sorted(hold_cells.items()):
    print(f"hold cells {name}: {count}, {area:.0f} um2")

if cell_area == 0.0:
    print(f"hold_area {block.getName()}: FAIL, no standard cells in {path}")
    sys.exit(1)

share = hold_area / cell_area
verdict = "PASS" if share < BUDGET else "FAIL"
print(f"hold_area {block.getName()}: {verdict}, {hold_area:.0f} um2 of hold cells is "
      f"{100 * share:.2f}% of {cell_area:.0f} um2 cell area (budget {100 * BUDGET:.0f}%)")
sys.exit(0 if verdict == "PASS" else 1)
