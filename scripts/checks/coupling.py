import collections
import concurrent.futures
import math
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_NETS = ("VDD", "VSS")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
# Setup counts the coupling twice (the neighbour switching the other way),
# hold not at all (the same way).
SETUP_MILLER = 2.0
# Top shapes within 2 um of a channel's outline go into its extraction, which
# is more than the two pitches over which the rules see a neighbour.
CONTEXT_UM = 2.0
# A net coupled to the other level by over a quarter of its capacitance
# needs a noise and crosstalk analysis, which this check doesn't make: the
# charge that a neighbour's edge shares onto it can then reach a quarter of
# VDD, and a neighbour faster than the net can slow it by more than the
# Miller factor of 2 timed here. Under 1 fF of coupling the screen is left
# out, because the net's driver makes up such a charge within the edge.
RATIO_LIMIT = 0.25
RATIO_FLOOR_FF = 1.0
# Beside a top wire, the extractor's coupling to the other level must be at
# least three quarters of the rules' coupling: the rules' largest coupling is
# 7% over that of a wire over Metal3. The extractor's whole addition is not
# compared, since the neighbour takes over part of the net's fringe to
# ground: on the top of run r29, u_ch2/smp_data[39] beside a top wire for
# 41.7 um gained 5.19 fF of coupling but 4.12 fF in all, and the check failed
# on u_ch2 (4.32 fF added against 5.76 fF by the rules, 5.38 fF coupled).
EXTRACTOR_TOLERANCE = 0.25
EXTRACTOR_FLOOR_FF = 1.0

if len(sys.argv) != 5:
    sys.exit("usage: openroad -python -exit coupling.py TOP.odb CHANNEL.odb SIGNOFF_DIR OUT_DIR")
top_path, channel_path, signoff_dir, out_dir = sys.argv[1:5]
os.makedirs(out_dir, exist_ok=True)
rules_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules")
script_dir = os.path.dirname(os.path.abspath(sys.argv[0]))
failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def finish():
    print(f"coupling dwarka_tqa: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def stop(message):
    fail(message)
    finish()


def plain(name):
    return name.replace("\\", "")


# COUPLING RULES
# Sign-off extracts with the kit's OpenRCX rules. Each DIST row of a layer's
# tables gives the edge spacing, the coupling to one neighbour (pF/um), the
# fringe and the resistance. The largest coupling over every context is
# taken, with the extractor's linear interpolation between rows. The rules
# put a neighbour beyond the second row into the fringe, which only the
# extraction below counts.
coupling_rows = collections.defaultdict(dict)
layer_number = None
for line in open(rules_path):
    fields = line.split()
    if fields[:1] == ["Metal"]:
        layer_number = int(fields[1]) if len(fields) > 2 and fields[2] in ("OVER", "UNDER") else None
    elif layer_number and len(fields) == 4 and re.fullmatch(r"[0-9.]+", fields[0]):
        spacing, coupling = round(float(fields[0]) * 1000), float(fields[1]) * 1000
        rows = coupling_rows[f"Metal{layer_number}"]
        rows[spacing] = max(rows.get(spacing, 0.0), coupling)
for layer in SIGNAL_LAYERS:
    if len(coupling_rows[layer]) < 2:
        stop(f"no coupling table for {layer} in {rules_path}")
    coupling_rows[layer] = sorted(coupling_rows[layer].items())
    print(f"{layer} coupling per um: " + ", ".join(f"{spacing / 1000:.2f} um {coupling:.4f} fF"
                                                 for spacing, coupling in coupling_rows[layer][:3]))


def coupling_per_um(layer, spacing):
    rows = coupling_rows[layer]
    if spacing <= rows[0][0]:
        return rows[0][1]
    for (near, near_value), (far, far_value) in zip(rows, rows[1:]):
        if spacing <= far:
            return near_value + (far_value - near_value) * (spacing - near) / (far - near)
    return rows[-1][1]


# SHAPES
def wire_shapes(block):
    shapes = collections.defaultdict(list)
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                if layer in SIGNAL_LAYERS:
                    shapes[layer].append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), net.getName()))
    return shapes


top_db = odb.dbDatabase.create()
odb.read_db(top_db, top_path)
channel_db = odb.dbDatabase.create()
odb.read_db(channel_db, channel_path)
top = top_db.getChip().getBlock()
channel = channel_db.getChip().getBlock()
tech = top_db.getTech()
dbu = tech.getDbUnitsPerMicron()
copies = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == "tqa_channel"),
                key=lambda inst: inst.getName())
if len(copies) != 4:
    stop(f"{len(copies)} tqa_channel instances in {top_path}, not 4")
top_shapes = wire_shapes(top)
channel_shapes = wire_shapes(channel)
for name in SUPPLY_NETS:
    for swire in channel.findNet(name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() in SIGNAL_LAYERS:
                channel_shapes[box.getTechLayer().getName()].append(
                    (box.xMin(), box.yMin(), box.xMax(), box.yMax(), name))
reach = {}
for layer in SIGNAL_LAYERS:
    routing = tech.findLayer(layer)
    reach[layer] = 2 * routing.getPitch() - routing.getWidth()


def transformed(box, transform):
    low, high = odb.Point(box[0], box[1]), odb.Point(box[2], box[3])
    transform.apply(low)
    transform.apply(high)
    return (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))


GRID = 10000


def bins(boxes):
    grid = collections.defaultdict(list)
    for box in boxes:
        for x in range(box[0] // GRID, box[2] // GRID + 1):
            for y in range(box[1] // GRID, box[3] // GRID + 1):
                grid[(x, y)].append(box)
    return grid


def near(grid, x0, y0, x1, y1, margin):
    found = {}
    for x in range((x0 - margin) // GRID, (x1 + margin) // GRID + 1):
        for y in range((y0 - margin) // GRID, (y1 + margin) // GRID + 1):
            for box in grid.get((x, y), ()):
                found[id(box)] = box
    return found.values()


# NEIGHBOURS OVER EACH CHANNEL
# The channel's shapes are moved into the top's coordinates by each
# instance's transform. Channel nets are named by their instance. A top net
# and the channel net that it reaches through a pin are one net, and never
# couple.
parallel = collections.defaultdict(float)        # (channel net, top net, layer, spacing) -> dbu
joined = {}                                      # instance -> {top net: channel net}
fragments = {}                                   # instance -> {top net: [(layer, box)]}
for inst in copies:
    prefix = inst.getName() + "/"
    bbox = inst.getBBox()
    joined[inst.getName()] = {}
    for iterm in inst.getITerms():
        bterm = channel.findBTerm(iterm.getMTerm().getName())
        if iterm.getNet() is not None and bterm is not None and bterm.getNet() is not None \
                and bterm.getNet().getSigType() in ("SIGNAL", "CLOCK"):
            joined[inst.getName()].setdefault(iterm.getNet().getName(), bterm.getNet().getName())
    pairs = {(prefix + plain(channel_net), plain(top_net)) for top_net, channel_net in joined[inst.getName()].items()}
    context = round(CONTEXT_UM * dbu)
    fragments[inst.getName()] = collections.defaultdict(list)

    for layer in SIGNAL_LAYERS:
        grid = bins([transformed(box, inst.getTransform())
                     + (box[4] if box[4] in SUPPLY_NETS else prefix + plain(box[4]),)
                     for box in channel_shapes[layer]])
        for x0, y0, x1, y1, top_net in top_shapes[layer]:
            if x1 <= bbox.xMin() - context or x0 >= bbox.xMax() + context \
                    or y1 <= bbox.yMin() - context or y0 >= bbox.yMax() + context:
                continue
            fragments[inst.getName()][top_net].append((layer, (x0, y0, x1, y1)))
            top_net = plain(top_net)
            for cx0, cy0, cx1, cy1, channel_net in near(grid, x0, y0, x1, y1, reach[layer]):
                if (channel_net, top_net) in pairs:
                    continue
                gap_x = max(cx0 - x1, x0 - cx1)
                gap_y = max(cy0 - y1, y0 - cy1)
                if gap_x <= 0 and gap_y <= 0:
                    fail(f"{top_net} touches {channel_net} on {layer} at "
                         f"({max(x0, cx0) / dbu:.2f}, {max(y0, cy0) / dbu:.2f})")
                elif gap_y < 0 and gap_x <= reach[layer]:
                    parallel[(channel_net, top_net, layer, gap_x)] += min(y1, cy1) - max(y0, cy0)
                elif gap_x < 0 and gap_y <= reach[layer]:
                    parallel[(channel_net, top_net, layer, gap_y)] += min(x1, cx1) - max(x0, cx0)

beside = collections.defaultdict(lambda: {"length": 0.0, "reach": 0.0, "coupling": 0.0})
for (channel_net, top_net, layer, spacing), length in parallel.items():
    per_um = coupling_per_um(layer, spacing)
    length /= dbu
    if channel_net in SUPPLY_NETS:
        continue
    figures = beside[channel_net]
    figures["reach"] += length
    if per_um > 0:
        figures["length"] += length
        figures["coupling"] += per_um * length


# EXTRACTION
# The channel is extracted as sign-off extracts it, alone and then with the
# top's shapes over each instance moved into its coordinates. A top net that
# meets the channel at a pin is added to the channel's own net. The top's
# shapes are extracted once more without the channel, as the top's own
# extraction saw them (it ignores the channel's abstract). The top's vias
# are left out, and its wires are drawn at their layer's width.
def extract(name, shapes, with_channel):
    tech = Tech()
    design = Design(tech)
    design.readDb(channel_path)
    block = design.getBlock()
    if not with_channel:
        for net in block.getNets():
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            for swire in list(net.getSWires()):
                odb.dbSWire_destroy(swire)
    if name is not None:
        inverse = top.findInst(name).getTransform()
        inverse.invert()
    encoder = odb.dbWireEncoder()
    for top_net, boxes in shapes.items():
        target = joined[name].get(top_net)
        net = block.findNet(target) if target else odb.dbNet_create(block, "TOP:" + top_net)
        owner = odb.dbNet_create(block, "TOP:added") if net.getWire() is not None else net
        encoder.begin(odb.dbWire_create(owner))
        for layer, box in boxes:
            x0, y0, x1, y1 = transformed(box, inverse)
            routing = block.getTech().findLayer(layer)
            half = routing.getWidth() // 2
            encoder.newPath(routing, "ROUTED")
            if x1 - x0 >= y1 - y0:
                encoder.addPoint(x0 + half, (y0 + y1) // 2)
                encoder.addPoint(x1 - half, (y0 + y1) // 2)
            else:
                encoder.addPoint((x0 + x1) // 2, y0 + half)
                encoder.addPoint((x0 + x1) // 2, y1 - half)
        encoder.end()
        if owner is not net:
            net.getWire().append(owner.getWire())
            odb.dbNet_destroy(owner)
    design.evalTclString("suppress_message RCX 114")
    design.evalTclString("suppress_message RCX 442")
    design.evalTclString("define_process_corner -ext_model_index 0 X")
    design.evalTclString(f"extract_parasitics -ext_model_file {rules_path}")
    return {plain(net.getName()): (net.getTotalCapacitance(0, True), net.getTotalCouplingCap(0))
            for net in block.getNets() if net.getSigType() in ("SIGNAL", "CLOCK") and net.getWire() is not None}


# Totals in fF before the corner's C_UNIT scales them.
def spef_nets(path):
    text = open(path).read()
    header = text[:text.index("*D_NET")]
    scale = float(re.search(r"^\*C_UNIT (\S+) PF", header, re.M).group(1))
    numbers = {plain(name): number for number, name in re.findall(r"^\*(\d+) (\S+)$", header, re.M)}
    totals = {number: float(value) * 1000 for number, value in re.findall(r"^\*D_NET \*(\d+) (\S+)$", text, re.M)}
    return scale, numbers, totals


spef = {(level, corner): os.path.join(signoff_dir, level, "parasitics", f"{name}.spef")
        for level in ("tqa_channel", "dwarka_tqa") for corner, name in CORNERS.items()}
for path in spef.values():
    if not os.path.exists(path):
        stop(f"no SPEF {path}")
slow_scale, channel_numbers, channel_totals = spef_nets(spef[("tqa_channel", "slow")])
_, top_numbers, top_totals = spef_nets(spef[("dwarka_tqa", "slow")])

alone = extract(None, {}, True)
mismatch = [net for net, (total, _) in alone.items()
            if abs(total - channel_totals.get(channel_numbers.get(net), -1.0)) > 0.001 + 0.001 * total]
print(f"channel alone: {len(alone)} nets, {sum(total for total, _ in alone.values()):.0f} fF, "
      f"{len(mismatch)} differ from the sign-off SPEF")
if mismatch:
    fail(f"the channel's extraction differs from its sign-off SPEF on {len(mismatch)} nets, first {mismatch[0]}")

added = collections.defaultdict(lambda: [0.0, 0.0])        # net -> [capacitance, coupling] in fF, typical
for inst in copies:
    name = inst.getName()
    prefix = name + "/"
    merged = extract(name, fragments[name], True)
    apart = extract(name, fragments[name], False)
    for net, figures in merged.items():
        before = apart[net] if net.startswith("TOP:") else \
            [sum(pair) for pair in zip(alone.get(net, (0.0, 0.0)), apart.get(net, (0.0, 0.0)))]
        label = net[4:] if net.startswith("TOP:") else prefix + net
        for index in (0, 1):
            added[label][index] += figures[index] - before[index]

    # The rules' coupling is part of what the extractor adds, and both agree
    # only if the instance's transform was taken the same way in each.
    ruled = sum(figures["coupling"] for net, figures in beside.items() if net.startswith(prefix))
    nets_beside = [net for net, figures in beside.items() if net.startswith(prefix) and figures["length"]]
    extracted = sum(added[net][0] for net in nets_beside)
    coupled = sum(added[net][1] for net in nets_beside)
    print(f"{name}: {len(fragments[name])} top nets over it; beside its nets the rules give {ruled * slow_scale:.2f} fF "
          f"of coupling and the extractor {coupled * slow_scale:.2f} fF ({extracted * slow_scale:.2f} fF added in all)")
    if ruled > EXTRACTOR_FLOOR_FF and coupled < (1 - EXTRACTOR_TOLERANCE) * ruled:
        fail(f"{name}: the extractor gives {coupled * slow_scale:.2f} fF of coupling beside top wires, "
             f"less than the rules' {ruled * slow_scale:.2f} fF")


# ADDED CAPACITANCE BY NET
# Figures are given at the slow corner, to which sign-off scales its
# extraction by the SPEF's C_UNIT. A channel net that meets a top net at a
# pin is taken with it, as one net.
joined_top = {f"{name}/{plain(channel_net)}": plain(top_net)
              for name, nets in joined.items() for top_net, channel_net in nets.items()}


def total_of(net):
    if "/" in net and net.split("/", 1)[0] in joined:
        inside = channel_totals.get(channel_numbers.get(net.split("/", 1)[1]))
        if inside is None or net not in joined_top:
            return inside and inside * slow_scale
        return (inside + top_totals[top_numbers[joined_top[net]]]) * slow_scale
    total = top_totals.get(top_numbers.get(net))
    return total and total * slow_scale


changed = {net: figures for net, figures in added.items() if max(abs(figures[0]), abs(figures[1])) >= 0.001}
for net in changed:
    if total_of(net) is None:
        stop(f"{net}: no net in the sign-off SPEF")
channel_changed = sorted((net for net in changed if net.split("/", 1)[0] in joined),
                         key=lambda net: -changed[net][0])
top_changed = sorted((net for net in changed if net.split("/", 1)[0] not in joined), key=lambda net: -changed[net][0])

print(f"{'channel net':48s} {'beside':>8s} {'reach':>8s} {'rules':>8s} {'added':>8s} {'coupled':>8s} "
      f"{'total':>8s} {'added':>6s}")
for net in channel_changed:
    figures = beside.get(net, {"length": 0.0, "reach": 0.0, "coupling": 0.0})
    capacitance, coupling = (value * slow_scale for value in changed[net])
    print(f"{net:48s} {figures['length']:6.1f}um {figures['reach']:6.1f}um {figures['coupling'] * slow_scale:6.2f}fF "
          f"{capacitance:6.2f}fF {coupling:6.2f}fF {total_of(net):6.1f}fF {100 * capacitance / total_of(net):5.1f}%")
print(f"{'top net':48s} {'added':>8s} {'coupled':>8s} {'total':>8s} {'added':>6s}")
for net in top_changed:
    capacitance, coupling = (value * slow_scale for value in changed[net])
    print(f"{net:48s} {capacitance:6.2f}fF {coupling:6.2f}fF {total_of(net):6.1f}fF "
          f"{100 * capacitance / total_of(net):5.1f}%")

runs = [(figures["length"], net) for net, figures in beside.items() if figures["length"] > 0]
if not runs:
    stop("no channel net runs beside a top wire, so the shapes were not read")
fractions = [(100 * changed[net][0] * slow_scale / total_of(net), net) for net in channel_changed]
print(f"channel nets with added capacitance: {len(channel_changed)}, "
      f"{sum(1 for net in channel_changed if changed[net][0] * slow_scale >= 0.1)} of them by 0.1 fF or more, "
      f"{len(runs)} on the track beside a top wire, {len(beside)} within two pitches of one")
print(f"top nets with added capacitance: {len(top_changed)}")
print("longest run beside a top wire: {1}, {0:.1f} um".format(*max(runs)))
print("largest added capacitance: {1}, {0:.2f} fF".format(
    *max((changed[net][0] * slow_scale, net) for net in channel_changed)))
print("largest added fraction: {1}, {0:.1f}%".format(*max(fractions)))
for net in channel_changed + top_changed:
    coupling = changed[net][1] * slow_scale
    if coupling > RATIO_FLOOR_FF and coupling > RATIO_LIMIT * total_of(net):
        fail(f"{net}: {coupling:.2f} fF coupled to the other level, {100 * coupling / total_of(net):.1f}% "
             f"of its {total_of(net):.1f} fF, over {100 * RATIO_LIMIT:.0f}%")


# LOADED PARASITICS
# Each net's added capacitance is spread over its grounded capacitors in a
# copy of the sign-off SPEF. Setup takes the coupled part twice and hold
# not at all, which may leave a net lighter than in sign-off.
def loaded_spef(source, target, loads):
    text = open(source).read()
    header = text[:text.index("*D_NET")]
    numbers = {plain(name): number for number, name in re.findall(r"^\*(\d+) (\S+)$", header, re.M)}
    wanted = {numbers[net]: load / 1000 for net, load in loads.items()}
    pieces = []
    last = 0
    for match in re.finditer(r"^\*D_NET \*(\d+) (\S+)\n(.*?)^\*END$", text, re.M | re.S):
        if match.group(1) not in wanted:
            continue
        body = match.group(3)
        cap_start = body.index("*CAP\n")
        cap_end = body.index("*RES") if "*RES" in body else len(body)
        grounded = [float(value) for value in re.findall(r"^\d+ \S+ (\S+)$", body[cap_start:cap_end], re.M)]
        if sum(grounded) <= 0:
            stop(f"{target}: net *{match.group(1)} has no grounded capacitance to load")
        factor = max(0.0, 1 + wanted[match.group(1)] / sum(grounded))
        capacitors = re.sub(r"^(\d+ \S+) (\S+)$", lambda line: f"{line.group(1)} {float(line.group(2)) * factor:.6g}",
                            body[cap_start:cap_end], flags=re.M)
        total = float(match.group(2)) + sum(grounded) * (factor - 1)
        pieces.append(text[last:match.start()])
        pieces.append(f"*D_NET *{match.group(1)} {total:.6g}\n{body[:cap_start]}{capacitors}{body[cap_end:]}*END")
        last = match.end()
        del wanted[match.group(1)]
    if wanted:
        stop(f"{target}: {len(wanted)} nets to load have no D_NET in {source}")
    pieces.append(text[last:])
    with open(target, "w") as out:
        out.write("".join(pieces))


sessions = {"setup": SETUP_MILLER, "hold": 0.0}
for corner in CORNERS:
    for session, miller in sessions.items():
        folder = os.path.join(out_dir, f"{corner}_{session}")
        os.makedirs(folder, exist_ok=True)
        loads = {net: capacitance + (miller - 1) * coupling for net, (capacitance, coupling) in changed.items()}
        loaded_spef(spef[("dwarka_tqa", corner)], os.path.join(folder, "dwarka_tqa.spef"),
                    {net: load for net, load in loads.items() if net in top_changed})
        for inst in copies:
            prefix = inst.getName() + "/"
            loaded_spef(spef[("tqa_channel", corner)], os.path.join(folder, f"{inst.getName()}.spef"),
                        {net[len(prefix):]: load for net, load in loads.items() if net.startswith(prefix)})


# PROBES
# Each changed net is timed at the pins that drive it in the flat design,
# or at its loads where a port of the top drives it.
def flat_pins(net, output):
    pins = []
    if "/" in net and net.split("/", 1)[0] in joined:
        name, local = net.split("/", 1)
        channel_net = channel.findNet(odb_names[local])
        for iterm in channel_net.getITerms():
            if iterm.isOutputSignal() == output:
                pins.append(("pin", f"{name}/{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"))
        for bterm in channel_net.getBTerms():
            if (bterm.getIoType() == "INPUT") == output:
                outside = top.findInst(name).findITerm(bterm.getName()).getNet()
                if outside is not None:
                    pins += flat_pins(plain(outside.getName()), output)
        return pins
    top_net = top.findNet(top_names[net])
    for iterm in top_net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().getName() == "tqa_channel":
            bterm = channel.findBTerm(iterm.getMTerm().getName())
            if bterm is not None and (bterm.getIoType() == "OUTPUT") == output and bterm.getNet() is not None:
                pins += [pin for pin in flat_pins(inst.getName() + "/" + plain(bterm.getNet().getName()), output)
                         if pin[1].startswith(inst.getName() + "/")]
        elif iterm.isOutputSignal() == output:
            pins.append(("pin", f"{inst.getName()}/{iterm.getMTerm().getName()}"))
    for bterm in top_net.getBTerms():
        if (bterm.getIoType() == "INPUT") == output:
            pins.append(("port", bterm.getName()))
    return pins


odb_names = {plain(net.getName()): net.getName() for net in channel.getNets()}
top_names = {plain(net.getName()): net.getName() for net in top.getNets()}
probes = os.path.join(out_dir, "probes.txt")
with open(probes, "w") as out:
    for net in channel_changed + top_changed:
        pins = flat_pins(net, True) or flat_pins(net, False)
        if not pins:
            stop(f"{net}: no pin to time it at")
        for kind, pin in pins:
            out.write(f"{net} {kind} {pin}\n")


# TIMING
# The top is timed flat with its channels, as flat_timing.tcl reads them,
# with the kit's Liberty: once with the sign-off SPEF and once with each
# loaded copy, two sessions at a time.
def time_scene(corner, mode, session):
    folder = os.path.join(out_dir, f"{corner}_{session}")
    environment = dict(os.environ, CHECK_SCENE=f"{corner} {mode}", CHECK_PROBES=probes,
                       CHECK_NETLIST=os.path.join(signoff_dir, "dwarka_tqa/layout/final.v"),
                       CHECK_CHANNEL_NETLIST=os.path.join(signoff_dir, "tqa_channel/layout/final.v"),
                       CHECK_SPEF=spef[("dwarka_tqa", corner)] if session == "base"
                       else os.path.join(folder, "dwarka_tqa.spef"),
                       CHECK_CHANNEL_SPEF=spef[("tqa_channel", corner)] if session == "base"
                       else os.path.join(folder, "%INSTANCE%.spef"))
    try:
        result = subprocess.run(["sta", "-no_init", "-exit", os.path.join(script_dir, "coupling.tcl")],
                                env=environment, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        return None, "time-out"
    with open(os.path.join(out_dir, f"sta_{corner}_{mode}_{session}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or not result.stdout.rstrip().endswith("coupling timing done"):
        return None, ((result.stdout + result.stderr).strip().splitlines() or ["no output"])[-1]
    slacks = {"nets": {}, "missing": []}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["NET"]:
            slacks["nets"][fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[:1] == ["MISSING"]:
            slacks["missing"].append(fields[1])
        elif fields[:1] == ["WORST"]:
            slacks[fields[1]] = (float(fields[2]), float(fields[3]))
    return slacks, None


scenes = [(corner, mode, session) for corner in CORNERS for mode in MODES for session in ("base",) + tuple(sessions)]
with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
    results = dict(zip(scenes, pool.map(lambda scene: time_scene(*scene), scenes)))

# A slack that is negative with the loads must not be worse than without
# them. Changes under half a picosecond are the timer's rounding.
NOISE_NS = 0.0005
for corner in CORNERS:
    for mode in MODES:
        timed = {session: results[(corner, mode, session)] for session in ("base",) + tuple(sessions)}
        broken = [f"{session}: {error}" for session, (slacks, error) in timed.items() if slacks is None]
        if broken:
            fail(f"{corner} {mode}: the sta session failed ({'; '.join(broken)})")
            continue
        base = timed["base"][0]
        for session, (slacks, _) in timed.items():
            if slacks["missing"]:
                fail(f"{corner} {mode} {session}: no pin for {len(slacks['missing'])} nets, "
                     f"first {slacks['missing'][0]}")
            if set(slacks["nets"]) != set(channel_changed + top_changed) - set(slacks["missing"]):
                fail(f"{corner} {mode} {session}: the session timed {len(slacks['nets'])} of "
                     f"{len(channel_changed) + len(top_changed)} nets")
        for index, check in enumerate(("setup", "hold")):
            for session in sessions:
                loaded = timed[session][0]
                (worst_before, total_before), (worst_after, total_after) = base[check], loaded[check]
                print(f"{corner} {mode} {check}, {session} loads: WNS {worst_before:.3f} -> {worst_after:.3f} ns, "
                      f"TNS {total_before:.3f} -> {total_after:.3f} ns")
                if total_after < total_before - NOISE_NS:
                    fail(f"{corner} {mode} {check}: TNS {total_before:.3f} -> {total_after:.3f} ns "
                         f"with the {session} loads")
            for level, nets in (("channel", channel_changed), ("top", top_changed)):
                changes = []
                for session in sessions:
                    loaded = timed[session][0]
                    for net in nets:
                        if net not in base["nets"] or net not in loaded["nets"]:
                            continue
                        before, after = base["nets"][net][index], loaded["nets"][net][index]
                        # A net on no timed path (a scan net in func) has no slack to compare.
                        if not (math.isfinite(before) and math.isfinite(after)):
                            continue
                        changes.append((after - before, net, before, after, session))
                        if after < 0 and after < before - NOISE_NS:
                            fail(f"{corner} {mode} {check}: {net} {before:.3f} -> {after:.3f} ns "
                                 f"with the {session} loads")
                if not changes:
                    fail(f"{corner} {mode} {check}: no {level} net was timed")
                    continue
                change, net, before, after, session = min(changes)
                print(f"{corner} {mode} {check}, worst on a {level} net: {change * 1000:+.1f} ps at {net} "
                      f"({before:.3f} -> {after:.3f} ns, {session} loads)")
finish()
