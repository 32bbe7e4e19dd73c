#!/usr/bin/env python3
"""Writes the channel's LEF with whole-layer obstructions below Metal4 and the
routed shapes on Metal4 and above."""
import re
import sys

WHOLE_LAYERS = {"Metal1", "Metal2", "Metal3"}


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


def main(occupied_file, detailed_file, out_file):
    occupied = open(occupied_file).read()
    detailed = open(detailed_file).read()
    _, _, _, whole = obstructions(occupied)
    start, end, order, shapes = obstructions(detailed)
    missing = WHOLE_LAYERS - set(whole)
    if missing:
        raise SystemExit(f"abstract_lef: no whole-layer obstruction on {sorted(missing)}")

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
