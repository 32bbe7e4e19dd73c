import collections
import glob
import os
import sys

import odb
from openroad import Design, Tech

TRUNK_LAYERS = ("Metal4", "Metal5")
RULE_WIDTH_UM = 0.40
RULE_SPACING_UM = 0.42
# A pin on Metal1 reaches the trunk through a via stack, and where the track
# above it is taken, through a jog of up to one row (3.78 um) on Metal2 or
# Metal3. Each pin of a trunk may have 5 um of such stub. Wire beyond that
# off Metal4 and Metal5 is trunk wire on the wrong layers.
STUB_PER_PIN_UM = 5.0
LIBERTY = ("sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
           "sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib")


def lengths_by_layer(wire, dbu):
    lengths = collections.Counter()
    widths = {}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        start = path.point
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                layer = shape.shape.getTechLayer().getName()
                end = shape.point
                lengths[layer] += (abs(end.getX() - start.getX()) + abs(end.getY() - start.getY())) / dbu
                width = min(shape.shape.getDX(), shape.shape.getDY()) / dbu
                widths[layer] = min(width, widths.get(layer, width))
            start = shape.point
    return lengths, widths


def off_trunk_layers(net, lengths):
    """A trunk net's wire off the trunk layers, in um, and its pin count."""
    pins = len(net.getITerms()) + len(net.getBTerms())
    return sum(length for layer, length in lengths.items() if layer not in TRUNK_LAYERS), pins


# The measures above serve flow/trunk_blocks.py too, which
# imports them; the check runs only as a script.
if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit clock_trunks.py LEVEL.odb")
    path = sys.argv[1]

    tech = Tech()
    for name in LIBERTY:
        liberty = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref", name)
        print(f"Liberty: {liberty}")
        tech.readLiberty(liberty)
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        print(f"clock_trunks: FAIL, no block in {path}")
        sys.exit(1)
    dbu = block.getDbUnitsPerMicron()

    # SINKS
    # A sink ends the tree where it is a Liberty clock pin (flop, latch, clock
    # gate, SRAM) or a pin of a macro. The tree's dummy loads, cells whose outputs
    # are open, are no sinks.
    clock_pins = {}


    def is_clock_pin(iterm):
        master = iterm.getInst().getMaster()
        if master.isBlock():
            return True
        key = (master.getName(), iterm.getMTerm().getName())
        if key not in clock_pins:
            answer = design.evalTclString(f"get_property [get_lib_pins */{key[0]}/{key[1]}] is_clock")
            if answer not in ("0", "1"):
                raise RuntimeError(f"no Liberty pin {key[0]}/{key[1]}: {answer}")
            clock_pins[key] = answer == "1"
        return clock_pins[key]


    def is_dummy_load(inst):
        return all(iterm.getNet() is None for iterm in inst.getITerms() if iterm.isOutputSignal())


    def rule_text(rule):
        if rule is None:
            return "no rule", False
        parts = []
        holds = True
        for name in TRUNK_LAYERS:
            layer_rule = rule.getLayerRule(block.getTech().findLayer(name))
            if layer_rule is None:
                parts.append(f"{name} none")
                holds = False
                continue
            width, spacing = layer_rule.getWidth() / dbu, layer_rule.getSpacing() / dbu
            parts.append(f"{name} {width:.2f}/{spacing:.2f}")
            holds &= width >= RULE_WIDTH_UM - 1e-6 and spacing >= RULE_SPACING_UM - 1e-6
        return f"rule {rule.getName()} ({', '.join(parts)})", holds


    trunks = 0
    failures = 0
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.isSpecial():
            continue
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and not is_dummy_load(iterm.getInst())]
        if not sinks or any(is_clock_pin(iterm) for iterm in sinks):
            continue
        trunks += 1

        problems = []
        text, holds = rule_text(net.getNonDefaultRule())
        if not holds:
            problems.append(f"lacks a rule of {RULE_WIDTH_UM:.2f} um width and {RULE_SPACING_UM:.2f} um spacing "
                            f"on {' and '.join(TRUNK_LAYERS)}")

        wire = net.getWire()
        lengths, widths = lengths_by_layer(wire, dbu) if wire is not None else ({}, {})
        if not lengths:
            problems.append("has no routed wire")
        off, pins = off_trunk_layers(net, lengths)
        if off > STUB_PER_PIN_UM * pins:
            problems.append(f"has {off:.1f} um off {' and '.join(TRUNK_LAYERS)}, over {STUB_PER_PIN_UM * pins:.1f} um "
                            f"of stubs for {pins} pins")
        for layer in TRUNK_LAYERS:
            if layer in widths and widths[layer] < RULE_WIDTH_UM - 1e-6:
                problems.append(f"is drawn {widths[layer]:.2f} um wide on {layer}")

        layers = ", ".join(f"{layer} {lengths[layer]:.1f}" for layer in sorted(lengths)) or "no wire"
        verdict = "FAIL" if problems else "PASS"
        failures += bool(problems)
        print(f"{verdict} {net.getName()}: {layers} um; {text}" + "".join(f"; {problem}" for problem in problems))

    if trunks == 0:
        print(f"FAIL {block.getName()} has no clock trunk")
        failures += 1
    print(f"clock_trunks {block.getName()}: {'FAIL' if failures else 'PASS'}, {trunks} trunks, {failures} failing")
    sys.exit(1 if failures else 0)
