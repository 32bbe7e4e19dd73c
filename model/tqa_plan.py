import math
import random
from dataclasses import dataclass

import tqa_model as m

# BENCH FILE CODES
OP_END = 0x00
OP_FRAME = 0x01
OP_WAIT_CORE = 0x02
OP_RESET = 0x04
OP_RO_MODE = 0x05
OP_RAW = 0x06
OP_MARK = 0x07
OP_FIGURE = 0x08
OP_WAIT_RO_TRANSFER = 0x09

DOMAIN_CORE, DOMAIN_RO, DOMAIN_RING = 1, 2, 4

# TIMING ESTIMATES IN CORE CYCLES
# The ring clock is 5.5 core cycles; plans count 6 so that the script runs ahead of its deadlines.
RING_CYCLE = 6.0
RO_CYCLE = 10.0 / 7.272
FRAME_CYCLES = 4
COMMIT_RING_CYCLES = 12
PIPE_DRAIN = 30
RECOPY_WORDS = 110
DEADLINE_SLACK = 24

# BENCH LIMITS
LIVE_COMMITS_MAX = 8
OUTCOMES_MAX = 256

# Idle words carry samples that would cross every level, had they been taken.
GARBAGE = [0x00, 0xFF] * 4


class PlanError(Exception):
    pass


class SegmentPlan:
    def __init__(self):
        self.valid = [[0] for _ in range(m.CHANNELS)]
        self.data = [[[0] * m.SAMPLES] for _ in range(m.CHANNELS)]
        self.configs = []      # (earliest word, latest word, channel configs, top config, live commit or None)
        self.snapshots = []    # (earliest word, latest word, nodes whose sticky bits clear)
        self.strict = True
        self.end = None        # first edge in reset, when the segment ends by a core reset

    @property
    def next_n(self):
        return len(self.valid[0])


class Plan:
    def __init__(self, name, seed, ro_mode=(0, 0)):
        self.name = name
        self.rng = random.Random(seed)
        self.ops = []
        self.segments = []
        self.nodes = [m.RegisterNode(node) for node in range(5)]
        self.ring_n = 0.0
        self.last = [0x20] * m.CHANNELS
        self.snapshot_refs = []       # (op index, node, register, byte, segment, snapshot, cleared)
        self.last_snapshot = [None] * 5
        self.live_sources = []        # readout source of each live commit
        self.alternatives = []
        self.lossy = False
        self.ro_policy(*ro_mode)
        self.watchdog_us = 0

    # RING SCRIPT
    def op(self, code, **fields):
        entry = dict(code=code, header=0, addr=0, data=0, expect=0, mask=0, status=0, status_mask=0,
                     capture=0xFFFF, arg=0, arg2=0)
        entry.update(fields)
        self.ops.append(entry)
        return len(self.ops) - 1

    @property
    def segment(self):
        return self.segments[-1]

    def wait_core(self, n, slack=None):
        """Hold the script until edge n of the current segment; fail if it gets there later than n + slack."""
        self.op(OP_WAIT_CORE, arg=n, arg2=(slack if slack is not None else 0xFFFF), addr=len(self.segments) - 1)
        if slack is not None and self.ring_n > n + slack - 4:
            raise PlanError(f"{self.name}: ring script reaches edge {n} at about {self.ring_n:.0f}")
        self.ring_n = max(self.ring_n, n) + RING_CYCLE

    def ro_policy(self, mode, probability=0):
        """mode 0: ro_ready 1; mode 1: random with probability/256; mode 2: ro_ready 0."""
        self.op(OP_RO_MODE, arg=mode, arg2=probability)

    def frame(self, node, address, data=0, write=False, expect=None, mask=0xFF, held=False, capture=0xFFFF,
              status_mask=0xFF):
        """One frame. A held frame meets a commit in progress: it is not served and leaves status 0."""
        header = (0x80 if write else 0) | node
        status = 0 if held or node >= 5 else 1
        if node >= 5 or held:
            expect, mask = data, 0xFF
        elif write:
            self.nodes[node].write(address, data)
            expect, mask = data, 0xFF
        elif expect is None:
            expect = self.nodes[node].read(address)
        index = self.op(OP_FRAME, header=header, addr=address, data=data, expect=expect, mask=mask,
                        status=status, status_mask=status_mask, capture=capture)
        self.ring_n += FRAME_CYCLES * RING_CYCLE
        return index

    def write(self, node, name, value):
        table = self.nodes[node].table
        address, _, count, _ = table[name]
        for offset in range(count):
            self.frame(node, address + offset, value >> (8 * offset) & 0xFF, write=True)

    def write_channel(self, channel, config, changed_only=True):
        node = channel + 1
        for name, value in m.channel_register_values(config).items():
            if not changed_only or self.nodes[node].values[name] != value:
                self.write(node, name, value)

    def write_top(self, config, changed_only=True):
        for name, value in m.top_register_values(config).items():
            if not changed_only or self.nodes[0].values[name] != value:
                self.write(0, name, value)

    def read(self, node, name, capture_base=None):
        address, _, count, _ = self.nodes[node].table[name]
        indices = []
        for offset in range(count):
            capture = 0xFFFF if capture_base is None else capture_base + offset
            if name in m.STATUS_NAMES:
                index = self.frame(node, address + offset, expect=0, capture=capture)
                reference = self.last_snapshot[node]
                if reference is None:
                    raise PlanError(f"{self.name}: status read before any commit of node {node}")
                self.snapshot_refs.append((index, node, name, offset) + reference)
            else:
                index = self.frame(node, address + offset, capture=capture)
            indices.append(index)
        return indices

    def raw(self, byte, sync=0):
        """A byte outside any frame; it must come out unchanged."""
        self.op(OP_RAW, data=byte, header=sync)
        self.ring_n += RING_CYCLE

    # CORE STIMULUS
    def new_segment(self):
        segment = SegmentPlan()
        self.segments.append(segment)
        for _ in range(m.FIRST_ACCEPTED_EDGE - 1):
            self.put([1] * m.CHANNELS, [list(GARBAGE) for _ in range(m.CHANNELS)])
        return segment

    def put(self, valids, words):
        for channel in range(m.CHANNELS):
            self.segment.valid[channel].append(valids[channel])
            self.segment.data[channel].append([int(sample) for sample in words[channel]])
            if valids[channel]:
                self.last[channel] = int(words[channel][m.SAMPLES - 1])

    def idle(self, count):
        for _ in range(count):
            self.put([0] * m.CHANNELS, [list(GARBAGE) for _ in range(m.CHANNELS)])

    def hold(self, count, values=None):
        values = self.last if values is None else values
        for _ in range(count):
            self.put([1] * m.CHANNELS, [[values[channel]] * m.SAMPLES for channel in range(m.CHANNELS)])

    def quiet(self, count, kind):
        if kind == "idle":
            self.idle(count)
        else:
            self.hold(count)

    def samples(self, streams):
        """Append per-channel sample lists (padded to whole words with each channel's last sample)."""
        streams = [list(stream) for stream in streams]
        length = max(len(stream) for stream in streams)
        length = -(-length // m.SAMPLES) * m.SAMPLES
        for channel in range(m.CHANNELS):
            pad = streams[channel][-1] if streams[channel] else self.last[channel]
            streams[channel] += [pad] * (length - len(streams[channel]))
        for start in range(0, length, m.SAMPLES):
            self.put([1] * m.CHANNELS, [streams[channel][start:start + m.SAMPLES] for channel in range(m.CHANNELS)])

    def catch_up(self, kind="idle", margin=4):
        """Pad the stimulus until the ring script, as estimated, is no later than the next word."""
        late = math.ceil(self.ring_n + margin - self.segment.next_n)
        if late > 0:
            self.quiet(late, kind)

    def word_of(self, n):
        return n - m.WORD_EDGE_OFFSET

    # CONFIGURATION
    def core_configs(self):
        channels = [self.nodes[channel + 1].channel_config() for channel in range(m.CHANNELS)]
        return channels, self.nodes[0].top_config()

    def commit(self, nodes=(0, 1, 2, 3, 4), clear=False, quiet="idle", snapshot=True, during=None, start=None):
        """Commit the nodes while the core is quiet, so that the copy lands between words.

        With start, the stimulus already holds the committed channels idle from edge start on, while the
        other channels may go on."""
        nodes = list(nodes)
        window = PIPE_DRAIN + math.ceil((FRAME_CYCLES * len(nodes) + 8 + COMMIT_RING_CYCLES) * RING_CYCLE)
        if start is None:
            start = max(self.segment.next_n, math.ceil(self.ring_n - PIPE_DRAIN + 8))
            self.quiet(start - self.segment.next_n, quiet)
            self.quiet(window, quiet)
        else:
            self.check_gap(nodes, start, start + window)
        self.wait_core(start + PIPE_DRAIN, slack=DEADLINE_SLACK)
        for node in nodes:
            self.frame(node, 0x00, 1 | (2 if clear else 0), write=True)
        channels, top = self.core_configs()
        earliest, latest = self.word_of(start + 5), self.word_of(start + window)
        self.record_config(earliest, latest, nodes, channels, top)
        if snapshot:
            clears = sum(1 << node for node in nodes) if clear else 0
            self.segment.snapshots.append((earliest, latest, clears))
            for node in nodes:
                self.last_snapshot[node] = (len(self.segments) - 1, len(self.segment.snapshots) - 1, clear)
        if during is not None:
            during()
        self.wait_core(start + window)
        for node in nodes:
            self.frame(node, 0x00, expect=0)
        return start

    def check_gap(self, nodes, start, end):
        channels = range(m.CHANNELS) if 0 in nodes else [node - 1 for node in nodes]
        valid = self.segment.valid
        if self.segment.next_n < end or any(valid[channel][n] for channel in channels for n in range(start, end)):
            raise PlanError(f"{self.name}: a commit of nodes {nodes} at edge {start} needs their channels idle "
                            f"until edge {end}")

    def commit_live(self, node, source=None):
        """Commit during traffic: the copy may land in any word of a range, and the bench accepts any of them.

        source is the ring whose words follow the copy, by default the node's own channel ring."""
        source = node - 1 if source is None else source
        if not 0 <= source < m.SOURCES:
            raise PlanError(f"{self.name}: a live commit of node {node} needs the source that it changes")
        start = self.segment.next_n
        self.wait_core(start + 2, slack=DEADLINE_SLACK)
        self.frame(node, 0x00, 1, write=True)
        channels, top = self.core_configs()
        span = math.ceil((FRAME_CYCLES + 8 + COMMIT_RING_CYCLES) * RING_CYCLE) + 10
        earliest, latest = self.word_of(start), self.word_of(start + span)
        self.live_sources.append(source)
        self.record_config(earliest, latest, [node], channels, top, live=len(self.live_sources) - 1)
        return start, span

    def record_config(self, earliest, latest, nodes, channels, top, live=None):
        previous = self.segment.configs[-1] if self.segment.configs else None
        if previous is None:
            base_channels, base_top = [m.ChannelConfig()] * m.CHANNELS, m.TopConfig()
        else:
            base_channels, base_top = previous[2], previous[3]
        new_channels = [channels[channel] if channel + 1 in nodes else base_channels[channel]
                        for channel in range(m.CHANNELS)]
        new_top = top if 0 in nodes else base_top
        self.segment.configs.append((earliest, latest, new_channels, new_top, live))

    def status_snapshot_reads(self, node):
        names = ["STATUS", "TRIG_COUNT"] if node == 0 else ["STATUS", "QUAL_COUNT", "LOST_COUNT"]
        for name in names:
            self.read(node, name)

    # RESETS
    def start(self):
        """Release the three resets from the state at time zero, ring and readout first."""
        self.op(OP_RESET, arg=DOMAIN_RING | DOMAIN_RO | DOMAIN_CORE, arg2=0, addr=1)
        self.new_segment()
        self.segment.configs.append((0, 0, [m.ChannelConfig()] * m.CHANNELS, m.TopConfig(), None))
        self.ring_n = 8
        # The core asks every node for a fresh copy when it leaves reset, and the
        # nodes hold their registers until that copy is done.
        self.wait_core(RECOPY_WORDS)

    def reset(self, domains, lengths=(16, 16, 16), traffic=0, recopy_quiet="idle", assert_n=None, delay=0,
              drain=True, anchored=False, during=None):
        """Assert the resets in `domains` together and release each after its length in its own clock cycles.

        The current segment keeps `traffic` more words of its own stimulus while the core is in reset. A core
        reset is asserted just before edge assert_n (default: the next word to be planned), or, when anchored,
        after `delay` core cycles from wherever the script is; the segment then ends at its planned length.
        With `during`, for a reset that includes the core, the script does not wait for the releases: the
        frames that `during` plans queue behind the ring's reset and go out from its release on, while the
        core may still be in reset."""
        core = bool(domains & DOMAIN_CORE)
        if core and not anchored:
            if assert_n is None:
                late = math.ceil(self.ring_n + 10 - self.segment.next_n)
                if late > 0:
                    self.hold(late)
                assert_n = self.segment.next_n
            if drain:
                self.wait_core(assert_n - 1, slack=DEADLINE_SLACK)
        code = domains | (0 if drain else 8) | (16 if during else 0) | delay << 8
        self.op(OP_RESET, arg=code, arg2=(lengths[0] | lengths[1] << 8 | lengths[2] << 16),
                capture=(assert_n if core and not anchored else 0))
        seconds = max(lengths[0] * 7.272 * bool(core), lengths[1] * 10 * bool(domains & DOMAIN_RO),
                      lengths[2] * 40 * bool(domains & DOMAIN_RING))
        if domains & DOMAIN_RING:
            seconds += 5 * 40
            for node in self.nodes:
                node.reset()
            self.last_snapshot = [None] * 5
        if core:
            self.segment.end = assert_n if not anchored else self.segment.next_n
            self.put_core_reset_traffic(traffic)
            channels, top = self.core_configs()
            self.new_segment()
            self.segment.configs.append((0, 0, [m.ChannelConfig()] * m.CHANNELS, m.TopConfig(), None))
            self.quiet(RECOPY_WORDS, recopy_quiet)
            if during is not None:
                during()
            self.segment.configs.append((0, self.word_of(RECOPY_WORDS), channels, top, None))
            # the fresh copy after the reset takes a snapshot as well
            self.segment.snapshots.append((0, self.word_of(RECOPY_WORDS), 0))
            self.last_snapshot = [(len(self.segments) - 1, len(self.segment.snapshots) - 1, False)] * 5
            self.ring_n = 0
            self.wait_core(RECOPY_WORDS)
        else:
            self.ring_n += seconds / 7.272 + delay * (RO_CYCLE if domains & DOMAIN_RO else RING_CYCLE)

    def put_core_reset_traffic(self, count):
        for _ in range(count):
            words = [[self.rng.randrange(256) for _ in range(m.SAMPLES)] for _ in range(m.CHANNELS)]
            self.put([1] * m.CHANNELS, words)

    # RESULTS
    def segment_model(self, segment, pick):
        configs = []
        for earliest, latest, channels, top, live in segment.configs:
            configs.append((pick(earliest, latest, live), channels, top))
        configs.sort(key=lambda entry: entry[0])
        snapshots = [(pick(earliest, latest, False), clears) for earliest, latest, clears in segment.snapshots]
        length = segment.next_n - 1 if segment.end is None else segment.end - 1
        model_segment = m.Segment([v[:length + 1] for v in segment.valid], [d[:length + 1] for d in segment.data],
                                  configs, strict=segment.strict, snapshots=snapshots)
        return m.run_segment(model_segment, length)

    def solve(self):
        """Run the model; check that every copy window is free of consequence; resolve status reads."""
        self.results = []
        self.alternatives = []
        for index, segment in enumerate(self.segments):
            early = self.segment_model(segment, lambda earliest, latest, live: earliest)
            late = self.segment_model(segment, lambda earliest, latest, live: latest if live is None else earliest)
            if (early.triggers != late.triggers or comparable(early.attempts) != comparable(late.attempts)
                    or early.snapshots != late.snapshots):
                raise PlanError(f"{self.name}: segment {index} depends on when a copy lands: "
                                + describe_difference(early, late))
            self.results.append(early)
            live = [entry for entry in segment.configs if entry[4] is not None]
            for entry in live:
                self.solve_alternatives(index, segment, entry)
            if live:
                self.check_live_together(index, segment)
        self.check_regions()
        for index, node, name, offset, segment_index, snapshot_index, clear in self.snapshot_refs:
            channel_status, top_status = self.results[segment_index].snapshots[snapshot_index]
            if node == 0:
                value = {"STATUS": 0, "TRIG_COUNT": top_status[0]}[name]
            else:
                status, qual_count, lost_count = channel_status[node - 1]
                value = {"STATUS": status, "QUAL_COUNT": qual_count, "LOST_COUNT": lost_count}[name]
            self.ops[index]["expect"] = value >> (8 * offset) & 0xFF

    def solve_alternatives(self, index, segment, entry):
        earliest, latest, number = entry[0], entry[1], entry[4]
        outcomes = {}
        for word in range(earliest, latest + 1):
            def pick(low, high, live, word=word):
                return word if live == number else low
            result = self.segment_model(segment, pick)
            key = (tuple((n, t.pos, t.chan) for n, t in result.triggers),
                   tuple(tuple((w, a.data, a.weight, a.extras) for w, a in source) for source in result.attempts))
            outcomes.setdefault(key, (word, result))
        if len(outcomes) > OUTCOMES_MAX:
            raise PlanError(f"{self.name}: live commit {number} has {len(outcomes)} outcomes")
        alternative = Alternative(index, self.live_sources[number], earliest, latest,
                                  [result for word, result in outcomes.values()])
        main = self.results[index]
        for word, result in outcomes.values():
            if outside(alternative, result) != outside(alternative, main):
                raise PlanError(f"{self.name}: a copy in word {word} changes results outside the checked region")
        self.alternatives.append(alternative)

    def check_live_together(self, index, segment):
        """Each region must still show one of its own outcomes with every live copy of the segment at its
        latest word, so that the copies do not act on each other."""
        result = self.segment_model(segment, lambda earliest, latest, live: earliest if live is None else latest)
        mine = [alternative for alternative in self.alternatives if alternative.segment == index]
        for alternative in mine:
            if inside(alternative, result) not in [inside(alternative, outcome) for outcome in alternative.outcomes]:
                raise PlanError(f"{self.name}: live commits of segment {index} act on each other")
        if unclaimed(mine, result) != unclaimed(mine, self.results[index]):
            raise PlanError(f"{self.name}: live commits of segment {index} change results outside their regions")

    def check_regions(self):
        if len(self.alternatives) > LIVE_COMMITS_MAX:
            raise PlanError(f"{self.name}: {len(self.alternatives)} live commits, the bench takes {LIVE_COMMITS_MAX}")
        ordered = sorted(self.alternatives, key=lambda alternative: (alternative.segment, alternative.earliest))
        for first, second in zip(ordered, ordered[1:]):
            _, first_high_n, _, first_high_word = alternative_regions(first)
            second_low_n, _, second_low_word, _ = alternative_regions(second)
            if first.segment == second.segment and (second_low_n < first_high_n or second_low_word <= first_high_word):
                raise PlanError(f"{self.name}: the regions of two live commits overlap in segment {first.segment}")


@dataclass
class Alternative:
    """The outcomes of one live commit, one for each distinct result among the words where its copy may land."""
    segment: int
    source: int
    earliest: int
    latest: int
    outcomes: list


def claims_trigger(alternative, segment_index, n):
    low_n, high_n, _, _ = alternative_regions(alternative)
    return segment_index == alternative.segment and low_n <= n < high_n


def claims_word(alternative, source, segment_index, word):
    _, _, low_word, high_word = alternative_regions(alternative)
    return (segment_index == alternative.segment and source in (alternative.source, m.SOURCE_LOG)
            and low_word <= word <= high_word)


def outside(alternative, result):
    """Triggers and readout words of the alternative's segment that its copy must leave as they are."""
    triggers = [(n, t.pos, t.chan) for n, t in result.triggers if not claims_trigger(alternative, alternative.segment, n)]
    words = [[(w, a.data) for w, a in attempts if not claims_word(alternative, source, alternative.segment, w)]
             for source, attempts in enumerate(result.attempts)]
    return triggers, words


def inside(alternative, result):
    triggers = [(n, t.pos, t.chan) for n, t in result.triggers if claims_trigger(alternative, alternative.segment, n)]
    words = [[(w, a.data) for w, a in attempts if claims_word(alternative, source, alternative.segment, w)]
             for source, attempts in enumerate(result.attempts)]
    return triggers, words


def unclaimed(alternatives, result):
    triggers = [(n, t.pos, t.chan) for n, t in result.triggers
                if not any(claims_trigger(alternative, alternative.segment, n) for alternative in alternatives)]
    words = [[(w, a.data) for w, a in attempts
              if not any(claims_word(alternative, source, alternative.segment, w) for alternative in alternatives)]
             for source, attempts in enumerate(result.attempts)]
    return triggers, words


def comparable(attempts):
    return [[(word, attempt.data, attempt.weight, attempt.extras) for word, attempt in source] for source in attempts]


def describe_difference(early, late):
    if early.triggers != late.triggers:
        a = [(n, t.pos, t.chan) for n, t in early.triggers]
        b = [(n, t.pos, t.chan) for n, t in late.triggers]
        first = next((i for i in range(min(len(a), len(b))) if a[i] != b[i]), min(len(a), len(b)))
        return f"triggers differ at {first}: {a[first:first + 2]} against {b[first:first + 2]}"
    if early.snapshots != late.snapshots:
        return f"snapshots {early.snapshots} against {late.snapshots}"
    for source in range(m.SOURCES):
        a, b = comparable(early.attempts)[source], comparable(late.attempts)[source]
        if a != b:
            first = next((i for i in range(min(len(a), len(b))) if a[i] != b[i]), min(len(a), len(b)))
            return f"source {source} differs at {first}: {a[first:first + 1]} against {b[first:first + 1]}"
    return "?"


def alternative_regions(alternative):
    """Edges of the triggers and words of the readout that depend on where a live copy lands."""
    low_n = alternative.earliest + m.WORD_EDGE_OFFSET + m.TRIGGER_LATENCY - 2
    high_n = low_n + max(alternative.latest - alternative.earliest, 0) + 40
    return low_n, high_n, alternative.earliest - 2, alternative.latest + 30


# BENCH FILES
HEADER = "// Generated by {command}; do not edit.\n"


def hex_line(value, digits):
    return f"{value:0{digits}x}"


def emit(plan, folder, command):
    """Write the run's stimulus, script, expected triggers, expected words and parameters."""
    header = HEADER.format(command=command)
    name = plan.name

    # STIMULUS
    lines = []
    for segment in plan.segments:
        lines.append(hex_line(0, 70))
        previous, count = None, 0
        rows = []
        for n in range(1, segment.next_n):
            valid = sum(segment.valid[channel][n] << channel for channel in range(m.CHANNELS))
            data = 0
            for channel in range(m.CHANNELS):
                data |= m.pack_word(segment.data[channel][n]) << (64 * channel)
            rows.append((valid, data))
        for row in rows + [None]:
            if row == previous and count < 0xFFFF:
                count += 1
                continue
            if previous is not None:
                lines.append(hex_line(count << 264 | previous[0] << 256 | previous[1], 70))
            previous, count = row, 1
    lines.append(hex_line(0xFF << 256, 70))
    write_lines(folder / f"{name}.stim", header, lines)

    # RING SCRIPT
    lines = []
    for op in plan.ops + [dict(code=OP_END, header=0, addr=0, data=0, expect=0, mask=0, status=0, status_mask=0,
                               capture=0xFFFF, arg=0, arg2=0)]:
        value = (op["code"] << 120 | op["header"] << 112 | op["addr"] << 104 | op["data"] << 96 | op["expect"] << 88
                 | op["mask"] << 80 | op["status"] << 72 | op["status_mask"] << 64 | op["capture"] << 48
                 | (op["arg2"] & 0xFFFFFF) << 24 | (op["arg"] & 0xFFFFFF))
        lines.append(hex_line(value, 32))
    write_lines(folder / f"{name}.ring", header, lines)

    # TRIGGERS
    lines = []
    for segment_index, result in enumerate(plan.results):
        for n, trigger in result.triggers:
            if not any(claims_trigger(alternative, segment_index, n) for alternative in plan.alternatives):
                lines.append(hex_line(1 << 60 | segment_index << 52 | n << 20 | trigger.pos << 12 | trigger.chan << 10, 16))
    for number, alternative in enumerate(plan.alternatives):
        for alt_id, result in enumerate(alternative.outcomes):
            for n, trigger in result.triggers:
                if claims_trigger(alternative, alternative.segment, n):
                    lines.append(hex_line(2 << 60 | alternative.segment << 52 | alt_id << 44 | n << 20
                                          | trigger.pos << 12 | trigger.chan << 10 | number, 16))
    lines.append(hex_line(0xF << 60, 16))
    write_lines(folder / f"{name}.trig", header, lines)

    # READOUT WORDS
    lines = []
    for source in range(m.SOURCES):
        for segment_index, result in enumerate(plan.results):
            optional = 0 if plan.segments[segment_index].strict and not plan.lossy else 1
            for word, attempt in result.attempts[source]:
                if any(claims_word(alternative, source, segment_index, word) for alternative in plan.alternatives):
                    continue
                lines.append(hex_line(1 << 124 | source << 120 | segment_index << 112 | min(attempt.weight, 255) << 104
                                      | min(attempt.extras, 255) << 96 | optional << 88 | attempt.data, 32))
    for number, alternative in enumerate(plan.alternatives):
        for alt_id, result in enumerate(alternative.outcomes):
            for source in dict.fromkeys((alternative.source, m.SOURCE_LOG)):
                for word, attempt in result.attempts[source]:
                    if claims_word(alternative, source, alternative.segment, word):
                        lines.append(hex_line(2 << 124 | source << 120 | alternative.segment << 112 | 1 << 104
                                              | alt_id << 80 | number << 64 | attempt.data, 32))
    lines.append(hex_line(0xF << 124, 32))
    write_lines(folder / f"{name}.evt", header, lines)

    # PARAMETERS
    parameters = [0x7A0, plan.watchdog_us, int(plan.lossy), len(plan.segments), len(plan.alternatives)]
    for alternative in plan.alternatives:
        low_n, high_n, low_word, high_word = alternative_regions(alternative)
        parameters += [alternative.segment, low_n, high_n, alternative.source, low_word, high_word,
                       len(alternative.outcomes)]
    if not plan.alternatives:
        parameters += [0] * 7
    write_lines(folder / f"{name}.par", header, [hex_line(value, 16) for value in parameters])
    return {
        "stim_lines": sum(1 for _ in open(folder / f"{name}.stim")),
        "ops": len(plan.ops),
        "edges": sum(segment.next_n for segment in plan.segments),
    }


def write_lines(path, header, lines):
    with open(path, "w") as handle:
        handle.write(header)
        handle.write("\n".join(lines) + "\n")
