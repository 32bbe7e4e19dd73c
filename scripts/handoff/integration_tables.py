import argparse
import difflib
import json
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from views import clock_tree, liberty_ports

GENERATOR = "scripts/handoff/integration_tables.py"
TABLES = ("outline", "pins", "supplies", "clocks", "scan")


def microns(value, unit):
    return value / unit


def number(value):
    text = f"{value:,.3f}"
    return text[:-1] if text.endswith("0") else text


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


# OUTLINE
# The notch is the rectangle that the floorplan obstructs on every routing
# layer and that touches a corner of the die.
def find_notch(block, unit):
    die = block.getDieArea()
    layers = {layer.getName() for layer in block.getDataBase().getTech().getLayers()
              if layer.getType() == "ROUTING"}
    shapes = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        key = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        shapes.setdefault(key, set()).add(box.getTechLayer().getName())
    notches = []
    for (x0, y0, x1, y1), on in shapes.items():
        touches_x = x0 == die.xMin() or x1 == die.xMax()
        touches_y = y0 == die.yMin() or y1 == die.yMax()
        if on >= layers and touches_x and touches_y and (x0, y0, x1, y1) != (die.xMin(), die.yMin(), die.xMax(), die.yMax()):
            notches.append((x0, y0, x1, y1))
    if len(notches) != 1:
        raise SystemExit(f"integration_tables: {len(notches)} obstructions on every routing layer at a die corner, "
                         "where the notch must be one")
    return notches[0]


def outline_table(block, unit, notch):
    die = block.getDieArea()
    x0, y0, x1, y1 = notch
    corner = ("north" if y1 == die.yMax() else "south") + ("west" if x0 == die.xMin() else "east")
    width = microns(die.xMax() - die.xMin(), unit)
    height = microns(die.yMax() - die.yMin(), unit)
    notch_width = microns(x1 - x0, unit)
    notch_height = microns(y1 - y0, unit)
    rows = [
        ["Bounding box", f"{number(width)} x {number(height)} um", number(width * height / 1e6) + " mm2"],
        [f"Notch, {corner} corner", f"{number(notch_width)} x {number(notch_height)} um",
         number(notch_width * notch_height / 1e6) + " mm2"],
        ["Block", "", number((width * height - notch_width * notch_height) / 1e6) + " mm2"],
    ]
    return rst_table(["Shape", "Size", "Area"], rows)


# PINS
# Each signal pin sits on one edge: a side of the notch that faces the block,
# or the die's boundary. Pins on a notch edge are listed from the notch's
# inner corner outward, pins on the die's edges from west to east and from
# south to north.
def pin_edges(block, unit, notch):
    die = block.getDieArea()
    x0, y0, x1, y1 = notch
    inner_x = x1 if x0 == die.xMin() else x0
    inner_y = y0 if y1 == die.yMax() else y1
    edges = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            raise SystemExit(f"integration_tables: {bterm.getName()} has {len(boxes)} pin shapes, where one is expected")
        box = boxes[0]
        if box.xMin() == inner_x or box.xMax() == inner_x:
            edge, vertical = f"Notch, {'east' if inner_x == x1 else 'west'} edge", True
            key = abs((box.yMin() + box.yMax()) / 2 - inner_y)
        elif box.yMin() == inner_y or box.yMax() == inner_y:
            edge, vertical = f"Notch, {'south' if inner_y == y0 else 'north'} edge", False
            key = abs((box.xMin() + box.xMax()) / 2 - inner_x)
        elif box.yMin() == die.yMin() or box.yMax() == die.yMax():
            edge, vertical = ("South edge" if box.yMin() == die.yMin() else "North edge"), False
            key = box.xMin()
        elif box.xMin() == die.xMin() or box.xMax() == die.xMax():
            edge, vertical = ("West edge" if box.xMin() == die.xMin() else "East edge"), True
            key = box.yMin()
        else:
            raise SystemExit(f"integration_tables: {bterm.getName()} at ({box.xMin() / unit}, {box.yMin() / unit}) "
                             "is on no edge of the die or the notch")
        if vertical:
            position, width = (box.yMin() + box.yMax()) / 2, box.yMax() - box.yMin()
            line = box.xMin() if box.xMin() in (inner_x, die.xMin(), die.xMax()) else box.xMax()
        else:
            position, width = (box.xMin() + box.xMax()) / 2, box.xMax() - box.xMin()
            line = box.yMin() if box.yMin() in (inner_y, die.yMin(), die.yMax()) else box.yMax()
        edges.setdefault(edge, {"vertical": vertical, "line": line, "pins": []})["pins"].append(
            (key, bterm.getName(), box.getTechLayer().getName(), position, width))
    return edges


def pin_tables(block, unit, notch):
    order = ["Notch, east edge", "Notch, south edge", "Notch, west edge", "Notch, north edge",
             "South edge", "East edge", "North edge", "West edge"]
    lines = []
    edges = pin_edges(block, unit, notch)
    for edge in sorted(edges, key=order.index):
        data = edges[edge]
        pins = sorted(data["pins"], key=lambda pin: (pin[0], pin[1]))
        axis, along = ("x", "y") if data["vertical"] else ("y", "x")
        lines.append(f"{edge} ({axis} = {number(microns(data['line'], unit))} um), {len(pins)} pins:")
        lines.append("")
        rows = [[str(index + 1), f"``{name}``", layer, number(microns(position, unit)), number(microns(width, unit))]
                for index, (_, name, layer, position, width) in enumerate(pins)]
        lines += rst_table(["#", "Pin", "Layer", f"{along} (um)", "Width (um)"], rows)
        lines.append("")
    return lines[:-1]


# SUPPLIES
def supply_table(block, unit):
    rows = []
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            raise SystemExit(f"integration_tables: the supply pin {bterm.getName()} has no shape")
        for layer in sorted({box.getTechLayer().getName() for box in boxes}):
            shapes = [box for box in boxes if box.getTechLayer().getName() == layer]
            horizontal = all(box.xMax() - box.xMin() > box.yMax() - box.yMin() for box in shapes)
            widths = {box.yMax() - box.yMin() if horizontal else box.xMax() - box.xMin() for box in shapes}
            centres = sorted((box.yMin() + box.yMax()) / 2 if horizontal else (box.xMin() + box.xMax()) / 2
                             for box in shapes)
            pitches = {b - a for a, b in zip(centres, centres[1:])}
            pitch = number(microns(min(pitches), unit)) if len(pitches) == 1 else \
                f"{number(microns(min(pitches), unit))} to {number(microns(max(pitches), unit))}"
            rows.append([f"``{bterm.getName()}``", layer, str(len(shapes)),
                         "horizontal" if horizontal else "vertical",
                         " and ".join(number(microns(width, unit)) for width in sorted(widths)),
                         pitch if len(shapes) > 1 else "",
                         f"{number(microns(centres[0], unit))} to {number(microns(centres[-1], unit))}"])
    return rst_table(["Net", "Layer", "Straps", "Direction", "Width (um)", "Pitch (um)",
                      "Centre lines (um)"], rows)


# CLOCKS
# The root is the clock's pin and the buffers that it drives; the antenna
# diodes on the pin's net drive nothing and are left out. Insertion
# delays are the views' earliest and latest clock tree arcs and sign-off's
# mean arrival at the block's own registers, which the port budgets count
# from.
def clock_table(block, unit, views, report):
    figures = report["figures"]
    rows = []
    for corner in ("slow", "fast"):
        view = os.path.join(views, f"dwarka_tqa_{corner}.lib")
        if not os.path.isfile(view):
            raise SystemExit(f"integration_tables: no view {view}")
        _, ports = liberty_ports(view)
        clocks = sorted(name for name, port in ports.items() if port["clock"])
        for clock in clocks:
            bterm = block.findBTerm(clock)
            if bterm is None or bterm.getNet() is None:
                raise SystemExit(f"integration_tables: the clock {clock} of the view is no connected pin")
            roots = sorted(iterm.getInst().getName() for iterm in bterm.getNet().getITerms()
                           if iterm.isInputSignal()
                           and any(other.isOutputSignal() for other in iterm.getInst().getITerms()))
            earliest, latest = clock_tree(ports, clock, view)
            means = [(name, value) for name, value in figures.items()
                     if re.fullmatch(rf"clock_arrival_{clock}_func_{corner}_.*_ns", name)]
            if len(means) != 1:
                raise SystemExit(f"integration_tables: report.json has {len(means)} func {corner} arrival figures "
                                 f"for {clock}")
            period = figures.get(f"period_{clock}_ns")
            if period is None:
                raise SystemExit(f"integration_tables: report.json has no period_{clock}_ns")
            corner_name = means[0][0][len(f"clock_arrival_{clock}_func_"):-len("_ns")]
            rows.append([f"``{clock}``", number(period), corner_name, ", ".join(f"``{root}``" for root in roots),
                         f"{earliest:.3f} to {latest:.3f}", f"{means[0][1]:.3f}"])
    rows.sort(key=lambda row: (row[0], row[2]))
    return rst_table(["Clock", "Period (ns)", "Corner", "Root buffers", "View insertion (ns)",
                      "Sign-off mean (ns)"], rows)


# SCAN CHAINS
# Each chain runs from its scan input through the channels in the order the
# wires take and ends in the top's own segment, whose last element is its
# lockup latch.
def read_chains(path):
    chains = {}
    chain = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 6 and words[2] == "clock" and words[4] == "flops":
            chain = int(words[1])
            chains[chain] = {"clock": words[3], "flops": int(words[5]), "lockup": None, "listed": 0}
        elif chain is None:
            raise SystemExit(f"integration_tables: unparsed line in {path}: {line.strip()}")
        elif words[0] == "flop" and len(words) == 2:
            chains[chain]["listed"] += 1
        elif words[0] == "lockup" and len(words) == 2:
            chains[chain]["lockup"] = words[1]
        elif words[0] != "head" or len(words) != 2:
            raise SystemExit(f"integration_tables: unparsed line in {path}: {line.strip()}")
    for number_, chain_data in chains.items():
        if chain_data["listed"] != chain_data["flops"]:
            raise SystemExit(f"integration_tables: chain {number_} of {path} lists {chain_data['listed']} flops "
                             f"and says {chain_data['flops']}")
    if not chains:
        raise SystemExit(f"integration_tables: no chain in {path}")
    return chains


def drives_logic(inst, depth=0):
    """Whether a cell's output reaches more than antenna diodes. Repair can
    leave a buffer whose only loads are the router's diodes."""
    if inst.getMaster().isBlock():
        return True
    for output in inst.getITerms():
        if not output.isOutputSignal() or output.getNet() is None:
            continue
        if output.getNet().getBTerms():
            return True
        for load in output.getNet().getITerms():
            if not load.isInputSignal():
                continue
            other = load.getInst()
            if other.getMaster().isBlock():
                return True
            if any(iterm.isOutputSignal() for iterm in other.getITerms()):
                if depth >= 8 or drives_logic(other, depth + 1):
                    return True
    return False


def next_stop(net, pin):
    """The instance pin where a scan net stops, past buffers and antenna diodes."""
    for _ in range(64):
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()
                 and any(other.isOutputSignal() for other in iterm.getInst().getITerms())
                 and drives_logic(iterm.getInst())]
        if len(sinks) != 1:
            raise SystemExit(f"integration_tables: the scan net {net.getName()} toward {pin} has {len(sinks)} loads")
        inst = sinks[0].getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if inst.getMaster().isBlock() or len(inputs) != 1 or len(outputs) != 1:
            return sinks[0]
        net = outputs[0].getNet()
    raise SystemExit(f"integration_tables: no end found on the scan path toward {pin}")


def scan_table(block, top_chains, channel_chains):
    rows = []
    for chain in sorted(top_chains):
        top = top_chains[chain]
        channel = channel_chains.get(chain)
        if channel is None or channel["clock"] != top["clock"]:
            raise SystemExit(f"integration_tables: chain {chain} differs in clock between the levels")
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None:
            raise SystemExit(f"integration_tables: chain {chain} has no scan_in or scan_out pin")
        order = []
        stop = next_stop(scan_in.getNet(), f"scan_in[{chain}]")
        while stop.getInst().getMaster().isBlock():
            inst = stop.getInst()
            if stop.getMTerm().getName() != f"scan_in[{chain}]":
                raise SystemExit(f"integration_tables: chain {chain} enters {inst.getName()} at "
                                 f"{stop.getMTerm().getName()}")
            order.append(inst.getName())
            out = inst.findITerm(f"scan_out[{chain}]")
            stop = next_stop(out.getNet(), f"{inst.getName()}/scan_out[{chain}]")
        lockup = block.findInst(top["lockup"]) if top["lockup"] else None
        if lockup is None:
            raise SystemExit(f"integration_tables: the lockup latch of chain {chain} is not in the database")
        length = top["flops"] + len(order) * channel["flops"]
        rows.append([str(chain), f"``{top['clock']}``", f"``scan_in[{chain}]``", f"``scan_out[{chain}]``",
                     ", ".join(f"``{name}``" for name in order) + ", top",
                     f"{len(order)} x {channel['flops']:,} + {top['flops']:,}", f"{length:,}",
                     str(len(order) + 1)])
    return rst_table(["Chain", "Clock", "Input", "Output", "Order", "Flops", "Length", "Lockup latches"], rows)


# DOCUMENT
def blocks_of(text):
    found = {}
    for match in re.finditer(r"^\.\. BEGIN GENERATED (\w+)\n(.*?)^\.\. END GENERATED \1\n", text, re.M | re.S):
        found[match.group(1)] = (match.start(2), match.end(2), match.group(2))
    return found


def render(lines):
    return f".. Generated by {GENERATOR} (make integration-tables); do not edit.\n\n" + "\n".join(lines) + "\n\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--channel-chains", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--pins-out", help="also write the pin order on its own")
    arguments = parser.parse_args()

    for path in (arguments.odb, arguments.report, arguments.chains, arguments.channel_chains, arguments.doc):
        if not os.path.isfile(path):
            raise SystemExit(f"integration_tables: FAIL, {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    report = json.load(open(arguments.report))
    notch = find_notch(block, unit)

    tables = {
        "outline": outline_table(block, unit, notch),
        "pins": pin_tables(block, unit, notch),
        "supplies": supply_table(block, unit),
        "clocks": clock_table(block, unit, arguments.views, report),
        "scan": scan_table(block, read_chains(arguments.chains), read_chains(arguments.channel_chains)),
    }
    if arguments.pins_out:
        with open(arguments.pins_out, "w") as out:
            out.write(render(tables["pins"]))

    text = open(arguments.doc).read()
    found = blocks_of(text)
    missing = [name for name in TABLES if name not in found]
    if missing:
        print(f"integration_tables: FAIL, {arguments.doc} has no markers for {', '.join(missing)}")
        sys.exit(1)

    if arguments.check:
        failed = False
        for name in TABLES:
            wanted = render(tables[name])
            if found[name][2] != wanted:
                failed = True
                difference = difflib.unified_diff(found[name][2].splitlines(), wanted.splitlines(),
                                                  "document", "database", lineterm="", n=0)
                lines = [line for line in difference if line[:1] in "+-" and line[:3] not in ("+++", "---")]
                print(f"FAIL {name}: {len(lines)} lines differ between {arguments.doc} and the database")
                for line in lines[:10]:
                    print(f"  {line}")
            else:
                print(f"PASS {name}")
        print(f"integration_tables: {'FAIL' if failed else 'PASS'}")
        sys.exit(1 if failed else 0)

    for name in sorted(TABLES, key=lambda name: found[name][0], reverse=True):
        start, end, _ = found[name]
        text = text[:start] + render(tables[name]) + text[end:]
    with open(arguments.doc, "w") as out:
        out.write(text)
    print(f"integration_tables: wrote {', '.join(TABLES)} into {arguments.doc}")


if __name__ == "__main__":
    main()
