#!/usr/bin/env python3

import argparse
import random
import re
import sys
from pathlib import Path

CHAINS = 3
RANDOM_EXTRA = 101   # random bits beyond the chain length
HOLD_CYCLES = 64     # shifts after the hold load is in place
RUNS = 200           # runs of equal bits in a flush, at least
OFF_CYCLES = 12      # cycles with scan_en low at the end
CLOCKS = ("clk_core", "clk_ro", "clk_ring")
RESETS = ("rst_core_n", "rst_ro_n", "rst_ring_n")


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def read_chains(path):
    """Return the flops of each chain in shift order."""
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = []
            expected = int(words[5])
        elif words[0] == "flop":
            chains[current].append(words[1].replace("\\", ""))
        elif words[0] == "lockup":
            if len(chains[current]) != expected:
                fail(f"{path} chain {current} lists {len(chains[current])} of {expected} flops")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} does not hold chains 0 to {CHAINS - 1}")
    return chains


def reset_instances(rtl_dir):
    """Instance names of the reset synchronizers and reset trees in the RTL."""
    names = set()
    pattern = re.compile(r"\b(tqa_reset_sync|tqa_reset_tree)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.S)
    for source in Path(rtl_dir).glob("*.sv"):
        for match in pattern.finditer(source.read_text()):
            names.add(match.group(2))
    if not names:
        fail(f"no tqa_reset_sync or tqa_reset_tree instance found in {rtl_dir}")
    return names


def is_reset_flop(name, instances):
    for part in name.split("/")[:-1]:
        if part.split(".")[-1] in instances:
            return True
    return False


def read_ports(netlist, level):
    text = Path(netlist).read_text()
    start = re.search(rf"^module {level}\b", text, re.M)
    if not start:
        fail(f"module {level} not found in {netlist}")
    ports = []
    for line in text[start.start():].splitlines()[1:]:
        match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);", line)
        if match:
            ports.append((match.group(1), match.group(3)))
        elif re.match(r"\s*(wire|endmodule|sg13g2_|\w+\s+\\?\S+\s*\()", line):
            break
    return ports


def random_runs(seed, count):
    longest = max(8, count // RUNS)
    generator = random.Random(seed)
    bits = []
    value = generator.getrandbits(1)
    while len(bits) < count:
        bits += [value] * generator.randint(1, longest)
        value ^= 1
    return bits[:count]


def write_vectors(path, streams, lengths, segment):
    """Line m: clock enables, scan_en, scan_in[2:0], expected scan_out[2:0]
    before the m-th rising edge, the bits to check, and a segment code per
    chain. Stream bit i of chain k leaves scan_out[k] exactly its chain
    length later. A clock stops once its chain is flushed."""
    shift_cycles = max(len(streams[k]) + lengths[k] for k in streams)
    lines = []
    for m in range(shift_cycles + OFF_CYCLES):
        enable = 1 if m < shift_cycles else 0
        clocks = scan_in = expected = care = segments = 0
        for k in streams:
            if m < len(streams[k]) + lengths[k] or m >= shift_cycles:
                clocks |= 1 << k
            if m < len(streams[k]):
                scan_in |= streams[k][m] << k
            index = m - lengths[k]
            if 0 <= index < len(streams[k]):
                expected |= streams[k][index] << k
                care |= 1 << k
                segments |= segment << (2 * k)
            elif m > shift_cycles:
                care |= 1 << k
                segments |= 2 << (2 * k)
        word = (clocks << 16) | (enable << 15) | (scan_in << 12) | (expected << 9) | (care << 6) | segments
        lines.append(f"{word:05x}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--channel-chains")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)

    # CHAINS IN SHIFT ORDER
    own = read_chains(args.chains)
    chains = {k: [] for k in range(CHAINS)}
    if args.channel_chains:
        channel = read_chains(args.channel_chains)
        for index in range(4):
            for k in range(CHAINS):
                chains[k] += [f"u_ch{index}/{name}" for name in channel[k]]
    for k in range(CHAINS):
        chains[k] += own[k]

    # STREAMS
    # The flush is made of random runs of equal bits, about 200 of them in
    # each chain. White noise toggles the logic behind every flop and makes
    # the top's run several times longer. The hold
    # load puts 0 in every reset synchronizer and retiming flop and 1
    # elsewhere, then pushes it on by HOLD_CYCLES.
    instances = reset_instances(args.rtl)
    flush = {}
    hold = {}
    for k in range(CHAINS):
        length = len(chains[k])
        if length == 0:
            fail(f"chain {k} is empty")
        load = [0 if is_reset_flop(name, instances) else 1 for name in chains[k]]
        print(f"chain {k}: {length} flops, {load.count(0)} reset synchronizer and retiming flops")
        flush[k] = random_runs(0x5CA0 + k, length + RANDOM_EXTRA)
        hold[k] = load[::-1] + [1] * HOLD_CYCLES
    if not any(is_reset_flop(name, instances) for k in range(CHAINS) for name in chains[k]):
        fail("no reset synchronizer or retiming flop found in the chains")
    lengths = {k: len(chains[k]) for k in range(CHAINS)}
    write_vectors(out / "flush.hex", flush, lengths, 0)
    write_vectors(out / "hold.hex", hold, lengths, 1)

    # DUT INSTANCE
    connections = []
    for direction, name in read_ports(args.netlist, args.level):
        if name in CLOCKS or name in ("test_mode", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in RESETS:
            connections.append(f".{name}(1'b1)")
        elif direction == "input":
            connections.append(f".{name}('0)")
    (out / "dut.svh").write_text(
        f"{args.level} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


if __name__ == "__main__":
    main()
