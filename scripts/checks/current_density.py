import collections
import csv
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

NETS = ("VDD", "VSS")
TECH_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 10.0
# A via's two nodes can sit a few um from its cuts, where the grid model
# merges nodes on a strap, so the nearest via within this distance takes
# the current.
VIA_SEARCH_UM = 5.0

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -exit current_density.py LEVEL.odb IR_DIR")
path, ir_dir = sys.argv[1:]
failures = []

# LIMITS
# The kit gives mA per um of width for a routing layer and mA per cut for a
# cut layer.
limits = {}
layer_name = None
with open(os.path.join(os.environ["PDK_ROOT"], TECH_LEF)) as lef:
    for line in lef:
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer_name = words[1]
        elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer_name:
            limits[layer_name] = float(words[2])
        elif words[:1] == ["END"]:
            layer_name = None
if not limits:
    sys.exit(f"current_density: FAIL, no DCCURRENTDENSITY in {TECH_LEF}")

tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
upper_cut = {}
for layer in block.getTech().getLayers():
    if layer.getType() == "ROUTING" and layer.getUpperLayer() is not None:
        upper_cut[layer.getName()] = layer.getUpperLayer().getName()


def bucket_keys(x0, y0, x1, y1):
    for bx in range(math.floor(x0 / BUCKET_UM), math.floor(x1 / BUCKET_UM) + 1):
        for by in range(math.floor(y0 / BUCKET_UM), math.floor(y1 / BUCKET_UM) + 1):
            yield bx, by


def grid_shapes(net):
    # Wires on each routing layer, and vias with their cut counts, in um.
    wires = collections.defaultdict(lambda: collections.defaultdict(list))
    vias = collections.defaultdict(lambda: collections.defaultdict(list))

    def add_wire(layer, box):
        rect = tuple(value / dbu for value in box)
        for key in bucket_keys(*rect):
            wires[layer][key].append(rect)

    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                add_wire(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                continue
            cuts = collections.Counter()
            for shape in box.getViaBoxes([]):
                layer = shape.getTechLayer()
                rect = shape.getBox()
                if layer.getType() == "CUT":
                    cuts[layer.getName()] += 1
                else:
                    add_wire(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            for cut, count in cuts.items():
                rect = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
                for key in bucket_keys(*rect):
                    vias[cut][key].append((rect, count))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None:
                    add_wire(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Supply pins of cells and macros carry current too, so their shapes
    # count as wires.
    for iterm in net.getITerms():
        inst = iterm.getInst()
        box = inst.getBBox()
        orient = inst.getOrient()
        if orient not in ("R0", "MX", "MY", "R180"):
            failures.append(f"{net.getName()}: macro {inst.getName()} has orientation {orient}")
            continue
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                if geometry.getTechLayer() is None:
                    continue
                xs = (geometry.xMin(), geometry.xMax())
                ys = (geometry.yMin(), geometry.yMax())
                if orient in ("MY", "R180"):
                    xs = (box.getDX() - xs[1], box.getDX() - xs[0])
                if orient in ("MX", "R180"):
                    ys = (box.getDY() - ys[1], box.getDY() - ys[0])
                add_wire(geometry.getTechLayer().getName(),
                         (box.xMin() + xs[0], box.yMin() + ys[0], box.xMin() + xs[1], box.yMin() + ys[1]))
    return wires, vias


def holds(rect, points):
    return all(rect[0] - 1e-4 <= x <= rect[2] + 1e-4 and rect[1] - 1e-4 <= y <= rect[3] + 1e-4 for x, y in points)


def wire_width(wires, layer, x0, y0, x1, y1):
    # Width across the current: the widest shape that holds the segment, or
    # failing that its middle. A segment that leaves a cell's pin for the rail
    # takes the narrower of the shapes at its two ends.
    mx, my = (x0 + x1) / 2, (y0 + y1) / 2
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    nearby = []
    for key in set(bucket_keys(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))):
        nearby.extend(wires[layer].get(key, ()))

    def across(rect):
        return rect[3] - rect[1] if along_x else rect[2] - rect[0]

    for points in (((x0, y0), (x1, y1)), ((mx, my),)):
        widths = [across(rect) for rect in nearby if holds(rect, points)]
        if widths:
            return max(widths)
    ends = [max((across(rect) for rect in nearby if holds(rect, (point,))), default=0.0)
            for point in ((x0, y0), (x1, y1))]
    return min(ends)


def nearest_via(vias, cut, x0, y0, x1, y1):
    best = None
    keys = bucket_keys(min(x0, x1) - VIA_SEARCH_UM, min(y0, y1) - VIA_SEARCH_UM,
                       max(x0, x1) + VIA_SEARCH_UM, max(y0, y1) + VIA_SEARCH_UM)
    for key in keys:
        for rect, count in vias[cut].get(key, ()):
            dx = max(rect[0] - max(x0, x1), min(x0, x1) - rect[2], 0)
            dy = max(rect[1] - max(y0, y1), min(y0, y1) - rect[3], 0)
            distance = math.hypot(dx, dy)
            if distance <= VIA_SEARCH_UM and (best is None or distance < best[0]):
                best = (distance, rect, count)
    return best


worst = {}
for name in NETS:
    net = block.findNet(name)
    current_path = os.path.join(ir_dir, f"{name}.current.csv")
    if net is None or not os.path.isfile(current_path):
        failures.append(f"{name}: no net in {path} or no {current_path}")
        continue
    wires, vias = grid_shapes(net)
    via_current = collections.defaultdict(float)
    via_cuts = {}
    resistors = 0
    with open(current_path, newline="") as currents:
        reader = csv.reader(currents)
        if next(reader, None) != COLUMNS:
            failures.append(f"{name}: {current_path} does not start with the columns {','.join(COLUMNS)}")
            continue
        for number, row in enumerate(reader, start=2):
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                amps = abs(float(row[6]))
            except (IndexError, ValueError):
                failures.append(f"{name}: {current_path} line {number} is not a resistor: {','.join(row)}")
                break
            resistors += 1
            where = f"{name} ({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f})"
            if layer0 == layer1:
                if layer0 not in limits:
                    failures.append(f"{name}: no current limit for {layer0}")
                    break
                width = wire_width(wires, layer0, x0, y0, x1, y1)
                if width <= 0:
                    failures.append(f"{name}: line {number}, no {layer0} shape holds {where}")
                    continue
                ratio = 1000 * amps / (limits[layer0] * width)
                if ratio > worst.get(layer0, (-1,))[0]:
                    worst[layer0] = (ratio, f"{1000 * amps:.4f} mA over {width:.2f} um at {where}")
            else:
                lower, upper = sorted((layer0, layer1), key=lambda layer: block.getTech().findLayer(layer).getRoutingLevel())
                cut = upper_cut.get(lower)
                if cut is None or cut not in limits:
                    failures.append(f"{name}: line {number}, no cut layer with a limit above {lower}")
                    break
                via = nearest_via(vias, cut, x0, y0, x1, y1)
                if via is None:
                    failures.append(f"{name}: line {number}, no {cut} via within {VIA_SEARCH_UM} um of {where}")
                    continue
                key = (name, cut, via[1])
                via_current[key] += amps
                via_cuts[key] = via[2]
        else:
            if resistors == 0:
                failures.append(f"{name}: {current_path} holds no resistors")
    for (net_name, cut, rect), amps in via_current.items():
        cuts = via_cuts[(net_name, cut, rect)]
        ratio = 1000 * amps / (limits[cut] * cuts)
        if ratio > worst.get(cut, (-1,))[0]:
            worst[cut] = (ratio, f"{1000 * amps:.4f} mA over {cuts} cuts at {net_name} "
                                 f"({(rect[0] + rect[2]) / 2:.2f}, {(rect[1] + rect[3]) / 2:.2f})")

# WORST RATIO PER LAYER
levels = {layer.getName(): index for index, layer in enumerate(block.getTech().getLayers())}
for layer in sorted(worst, key=lambda name: levels.get(name, 0)):
    ratio, text = worst[layer]
    unit = "mA/cut" if layer in upper_cut.values() else "mA/um"
    verdict = "PASS" if ratio <= 1.0 else "FAIL"
    if verdict == "FAIL":
        failures.append(f"{layer} over its limit")
    print(f"{verdict} {layer}: worst {100 * ratio:.2f}% of {limits[layer]} {unit}, {text}")
if not worst:
    failures.append("no resistor was judged")
for message in failures:
    print(f"FAIL {message}")
print(f"current_density {block.getName()}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
