#!/usr/bin/env python3
"""Writes the channel's LEF with whole-layer obstructions below Metal4 and the
routed shapes on Metal4 and above."""
import re
import sys

WHOLE_LAYERS = {"Metal1", "Metal2", "Metal3"}

# A top wire on the Metal4 track beside a channel wire stands 0.28 um from it
# and couples to it over the whole run (three channel nets over 25% of their
# capacitance in run r22). Widening each Metal4 obstruction by 0.075 um on
# both sides leaves 0.205 um to that track, under the 0.21 um spacing, so the
# top's router keeps off it.
WIDENED = {"Metal4": 0.075}
RECT = re.compile(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;\s*)$")


def obstructions(text):
    start = text.index("\n  OBS")
    end = text.index("\n  END", start + 1)
    layers = {}
    order = []
    layer = None
    for line in text[start:end].splitlines()[2:]:
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            order.append(layer)
            layers[layer] = []
        elif line.strip():
            if layer is None:
                raise SystemExit(f"abstract_lef: unparsed obstruction line: {line}")
            layers[layer].append(line)
    return start, end, order, layers


def outline(text):
    match = re.search(r"\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    if not match:
        raise SystemExit("abstract_lef: no SIZE in the LEF")
    return float(match.group(1)), float(match.group(2))


def pin_boxes(text, layer):
    boxes = []
    for pin in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        for port in re.finditer(rf"LAYER {layer} ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
            for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", port.group(1)):
                boxes.append(tuple(float(value) for value in rect))
    return boxes


def near(box, boxes, distance):
    x1, y1, x2, y2 = box
    return any(x1 < b[2] + distance and x2 > b[0] - distance and
               y1 < b[3] + distance and y2 > b[1] - distance for b in boxes)


def widen(lines, margin, width, pins):
    widened = []
    for line in lines:
        match = RECT.match(line)
        if not match:
            raise SystemExit(f"abstract_lef: unparsed Metal4 obstruction line: {line}")
        box = tuple(float(match.group(i)) for i in range(2, 6))
        # The channel's wire under a pin overlaps the pin, and a wider copy
        # would stand beside the top's wire on it.
        if near(box, pins, 1.0):
            widened.append(line)
            continue
        x1, x2 = sorted((box[0], box[2]))
        left = max(0.0, x1 - margin)
        right = min(width, x2 + margin)
        widened.append(f"{match.group(1)}{left:.3f} {match.group(3)} {right:.3f} {match.group(5)}{match.group(6)}")
    return widened


def main(occupied_file, detailed_file, out_file):
    occupied = open(occupied_file).read()
    detailed = open(detailed_file).read()
    _, _, _, whole = obstructions(occupied)
    start, end, order, shapes = obstructions(detailed)
    missing = WHOLE_LAYERS - set(whole)
    if missing:
        raise SystemExit(f"abstract_lef: no whole-layer obstruction on {sorted(missing)}")

    width, _ = outline(detailed)
    for layer, margin in WIDENED.items():
        if layer not in shapes:
            raise SystemExit(f"abstract_lef: no {layer} obstruction to widen")
        pins = pin_boxes(detailed, layer)
        if not pins:
            raise SystemExit(f"abstract_lef: no {layer} pin in the LEF")
        shapes[layer] = widen(shapes[layer], margin, width, pins)

    lines = ["", "  OBS"]
    for layer in order:
        lines.append(f"    LAYER {layer} ;")
        lines.extend(whole[layer] if layer in WHOLE_LAYERS else shapes[layer])
    with open(out_file, "w") as out:
        out.write(detailed[:start] + "\n".join(lines) + detailed[end:])
    counts = {layer: len(whole[layer] if layer in WHOLE_LAYERS else shapes[layer]) for layer in order}
    print("abstract_lef: obstruction shapes by layer", counts)


if __name__ == "__main__":
    main(*sys.argv[1:4])
