# TRUNK RUNS BELOW METAL4
# Reads a routed level and writes, for flow/trunk_reroute.tcl, the
# clock trunk nets with more wire off Metal4 and Metal5 than the trunk
# report allows, and the routing blockages that keep Metal2 and Metal3 from
# them when they are routed again.
#
# The detailed router's costs do not follow a trunk's guides by layer: where
# Metal2 or Metal3 is free, it joins two trunk pins there rather than through
# the via stacks up to Metal4 (trial r39: clknet_0_u_smp2/t2_clk took 36 um of
# Metal2 beside empty Metal4 tracks). Here each such net gets a box round its
# pins, 10 um wider on each side, and every free stretch of a Metal2 or Metal3
# track inside it becomes a blockage: free means 0.5 um along the track and
# 0.22 um across it (the layers' spacing of 0.21 um) from the shapes of every
# other net and from any macro. In trial r42, which kept 0.5 um across as
# well, a track beside another net's wire stayed open all along it, and seven
# of eleven nets kept their runs there. A hole stays open round the end of
# each of their pins that faces the net's nearest other pin (1 um of the pin
# each way, and 1 um round that), for the pin's access and via stack.
#
# A net is taken where the trunk report (scripts/checks/clock_trunks.py,
# whose measures this imports) finds more wire off Metal4 and Metal5 than its
# stub allowance.
#
# Usage: openroad -python -exit trunk_blocks.py LEVEL.odb OUT.txt
# OUT.txt: lines "net NAME OFF_UM" and "block LAYER X0 Y0 X1 Y1" (database
# units).
#
# The route step's own session does not read blockages made after its first
# route (run r45; see trunk_reroute.tcl): there only the list of nets
# counts.
import bisect
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "checks"))
from clock_trunks import STUB_PER_PIN_UM, lengths_by_layer, off_trunk_layers  # noqa: E402

LOWER = ("Metal2", "Metal3")
END_UM = 1.0
HOLE_UM = 1.0
MARGIN_UM = 10.0
CLEAR_UM = 0.5
SPACE_UM = 0.22
MIN_BLOCK_UM = 0.5

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -exit trunk_blocks.py LEVEL.odb OUT.txt")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
hole = int(HOLE_UM * dbu)
end = int(END_UM * dbu)
margin = int(MARGIN_UM * dbu)
clear = int(CLEAR_UM * dbu)
space = int(SPACE_UM * dbu)
die = block.getDieArea()


def via_rects(via, x, y):
    """(layer name, x0, y0, x1, y1) of a via's Metal2 and Metal3 shapes, with
    its origin at x, y."""
    rects = []
    for via_box in via.getBoxes():
        layer = via_box.getTechLayer()
        if layer is not None and layer.getName() in LOWER:
            rects.append((layer.getName(), x + via_box.xMin(), y + via_box.yMin(),
                          x + via_box.xMax(), y + via_box.yMax()))
    return rects


def wire_rects(wire):
    """(layer name, x0, y0, x1, y1, is_via) of every wire shape of a net and
    of its vias' Metal2 and Metal3 shapes."""
    rects = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                if via is None:
                    raise RuntimeError(f"trunk_blocks.py: a via of {wire.getNet().getName()} has no definition")
                rects.extend(rect + (True,) for rect in via_rects(via, shape.point.getX(), shape.point.getY()))
            else:
                rects.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), False))
    return rects


def pin_holes(net):
    """Holes round each pin's end that faces the net's nearest other pin."""
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    centres = [((b.xMin() + b.xMax()) // 2, (b.yMin() + b.yMax()) // 2) for b in boxes]
    holes = []
    for i, box in enumerate(boxes):
        best = None
        for j, (cx, cy) in enumerate(centres):
            if j == i:
                continue
            px = min(max(cx, box.xMin()), box.xMax())
            py = min(max(cy, box.yMin()), box.yMax())
            distance = abs(cx - px) + abs(cy - py)
            if best is None or distance < best[0]:
                best = (distance, px, py)
        if best is None:
            continue
        _, px, py = best
        holes.append((max(box.xMin(), px - end) - hole, max(box.yMin(), py - end) - hole,
                      min(box.xMax(), px + end) + hole, min(box.yMax(), py + end) + hole))
    return holes


def subtract(span, cuts):
    """Parts of the interval span outside the intervals cuts."""
    lo, hi = span
    parts = []
    for a, b in sorted(cuts):
        if b <= lo or a >= hi:
            continue
        if a > lo:
            parts.append((lo, a))
        lo = max(lo, b)
    if lo < hi:
        parts.append((lo, hi))
    return parts


# TRUNKS TAKEN
taken = []
for net in block.getNets():
    rule = net.getNonDefaultRule()
    if rule is None or rule.getName() != "clock_trunk" or net.getWire() is None:
        continue
    lengths, _ = lengths_by_layer(net.getWire(), dbu)
    off, pins = off_trunk_layers(net, lengths)
    if off > STUB_PER_PIN_UM * pins:
        taken.append((net, off))

out = open(sys.argv[2], "w")
if not taken:
    out.close()
    print("trunk_blocks.py: no trunk net over its stub allowance off Metal4 and Metal5")
    sys.exit(0)

# BOXES, HOLES AND BLOCKED SHAPES
boxes = []
holes = []
taken_names = set()
for net, lower in taken:
    out.write(f"net {net.getName()} {lower:.2f}\n")
    taken_names.add(net.getName())
    net_holes = pin_holes(net)
    holes.extend(net_holes)
    boxes.append((max(die.xMin(), min(h[0] for h in net_holes) - margin),
                  max(die.yMin(), min(h[1] for h in net_holes) - margin),
                  min(die.xMax(), max(h[2] for h in net_holes) + margin),
                  min(die.yMax(), max(h[3] for h in net_holes) + margin)))


def in_boxes(x0, y0, x1, y1):
    return any(x0 < b[2] and x1 > b[0] and y0 < b[3] and y1 > b[1] for b in boxes)


blocked = {name: [] for name in LOWER}
for net in block.getNets():
    if net.getName() in taken_names:
        continue
    if net.isSpecial():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in LOWER \
                            and in_boxes(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                        blocked[layer.getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    continue
                if not in_boxes(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                    continue
                via = box.getTechVia() or box.getBlockVia()
                if via is None:
                    raise RuntimeError(f"trunk_blocks.py: a via of {net.getName()} has no definition")
                for layer, x0, y0, x1, y1 in via_rects(via, *box.getViaXY()):
                    blocked[layer].append((x0, y0, x1, y1))
        continue
    if net.getWire() is None:
        continue
    for layer, x0, y0, x1, y1, _ in wire_rects(net.getWire()):
        if layer in LOWER and in_boxes(x0, y0, x1, y1):
            blocked[layer].append((x0, y0, x1, y1))
for inst in block.getInsts():
    box = inst.getBBox()
    if not in_boxes(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
        continue
    if inst.getMaster().isBlock():
        for name in LOWER:
            blocked[name].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        continue
    # A standard cell's shapes above Metal1, if any.
    transform = inst.getTransform()
    for mterm in inst.getMaster().getMTerms():
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is not None and layer.getName() in LOWER:
                    rect = geometry.getBox()
                    transform.apply(rect)
                    blocked[layer.getName()].append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    for geometry in inst.getMaster().getObstructions():
        layer = geometry.getTechLayer()
        if layer is not None and layer.getName() in LOWER:
            rect = geometry.getBox()
            transform.apply(rect)
            blocked[layer.getName()].append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

# FREE TRACK STRETCHES
written = set()
for name in LOWER:
    layer = tech.findLayer(name)
    half = layer.getWidth() // 2
    grid = block.findTrackGrid(layer)
    vertical = layer.getDirection() == "VERTICAL"
    tracks = grid.getGridX() if vertical else grid.getGridY()
    for box in boxes:
        lo_t, hi_t = (box[0], box[2]) if vertical else (box[1], box[3])
        span = (box[1], box[3]) if vertical else (box[0], box[2])
        near = [s for s in blocked[name] + holes
                if s[0] < box[2] + clear and s[2] > box[0] - clear and s[1] < box[3] + clear and s[3] > box[1] - clear]
        lanes = [t for t in tracks if lo_t <= t <= hi_t]
        cuts_at = [[] for _ in lanes]
        for x0, y0, x1, y1 in near:
            across0, across1, along0, along1 = (x0, x1, y0, y1) if vertical else (y0, y1, x0, x1)
            first = bisect.bisect_right(lanes, across0 - space - half)
            last = bisect.bisect_left(lanes, across1 + space + half)
            for k in range(first, last):
                cuts_at[k].append((along0 - clear, along1 + clear))
        for track, cuts in zip(lanes, cuts_at):
            for a, b in subtract(span, cuts):
                if b - a < MIN_BLOCK_UM * dbu:
                    continue
                line = (f"block {name} {track - half} {a} {track + half} {b}\n" if vertical
                        else f"block {name} {a} {track - half} {b} {track + half}\n")
                if line not in written:
                    written.add(line)
                    out.write(line)
out.close()
print(f"trunk_blocks.py: {len(taken)} trunk nets over their stub allowance off Metal4 and Metal5, "
      f"{len(written)} blockages on free track stretches")
for net, lower in taken:
    print(f"trunk_blocks.py: {net.getName()} {lower:.1f} um off Metal4 and Metal5")
