#!/usr/bin/env python3

import re
import sys
from pathlib import Path


def middle_flop(report, chain):
    flops = []
    current = None
    for line in Path(report).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            current = int(words[1])
        elif words and words[0] == "flop" and current == chain:
            flops.append(words[1])
    if not flops:
        sys.exit(f"chain {chain} has no flop in {report}")
    return flops[len(flops) // 2]


def scan_input(text, instance):
    """Span of the SCD net in the instance's connection list."""
    name = instance.replace("\\", "")
    for written in ("\\" + name + " ", name + " "):
        match = re.search(r"sg13g2_sdf\w+ " + re.escape(written) + r"\s*\((.*?)\);", text, re.S)
        if match:
            pin = re.search(r"\.SCD\(([^()]*)\)", match.group(1))
            return match.start(1) + pin.start(1), match.start(1) + pin.end(1)
    sys.exit(f"{name} not found in the netlist")


def main():
    netlist, report, out = sys.argv[1:4]
    text = Path(netlist).read_text()

    # SWAP
    first = middle_flop(report, 0)
    second = middle_flop(report, 1)
    first_span = scan_input(text, first)
    second_span = scan_input(text, second)
    first_net = text[first_span[0]:first_span[1]]
    second_net = text[second_span[0]:second_span[1]]
    spans = sorted([(first_span, second_net), (second_span, first_net)], reverse=True)
    for (start, end), net in spans:
        text = text[:start] + net + text[end:]
    Path(out).write_text(text)
    print(f"crossed the scan inputs of {first} ({first_net.strip()}) and {second} ({second_net.strip()})")


if __name__ == "__main__":
    main()
