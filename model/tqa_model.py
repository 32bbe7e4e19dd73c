from dataclasses import dataclass, field

# SIZES
SLOTS = 4
CHANNELS = 4
SAMPLES = 8
SOURCES = 5
SOURCE_LOG = 4
WORD_MASK = (1 << 24) - 1
DURATION_MAX = (1 << 20) - 1
EVENT_LOST_MAX = 31
LOG_LOST_MAX = 15
LOG_AGE_MAX = 4095
HOLDOFF_MIN = 3

# PIPELINE TIMING
# A word captured at edge n after the core reset release has word number n - 5,
# and its trigger is seen by the receiver at edge n + 21.
WORD_EDGE_OFFSET = 5
TRIGGER_LATENCY = 21
FIRST_ACCEPTED_EDGE = 5

# MODES
MODE_OFF, MODE_EDGE, MODE_WIDTH, MODE_GLITCH, MODE_RUNT, MODE_WINDOW, MODE_SLEW, MODE_TIMEOUT = range(8)

RISE, FALL = 1, 0
LOWER, UPPER = 0, 1


# CONFIGURATION
@dataclass(frozen=True)
class ChannelConfig:
    mode: int = MODE_OFF
    pos_en: int = 0
    neg_en: int = 0
    width_level: int = LOWER
    level_lo: int = 0x60
    level_hi: int = 0xA0
    hyst: int = 0x04
    limit_min: int = 0
    limit_max: int = DURATION_MAX
    timeout: int = 0x0100

    @property
    def mode_reg(self):
        return self.mode | self.pos_en << 3 | self.neg_en << 4 | self.width_level << 5

    def priming_key(self):
        return (self.level_lo, self.level_hi, self.hyst, self.mode_reg)


@dataclass(frozen=True)
class TopConfig:
    a_then_b: int = 0
    armed: int = 0
    a_en: int = 0
    b_en: int = 0
    holdoff: int = 3
    deskew: tuple = (0, 0, 0, 0)

    @property
    def seq_reg(self):
        return self.a_then_b | self.armed << 1


# REGISTER MAPS
# (address, name, reset, bytes, field width in bits); status registers read the snapshot.
CHANNEL_REGISTERS = {
    "CTRL": (0x00, 0, 1, 2),
    "MODE": (0x01, 0, 1, 6),
    "LEVEL_LO": (0x02, 0x60, 1, 8),
    "LEVEL_HI": (0x03, 0xA0, 1, 8),
    "HYST": (0x04, 0x04, 1, 8),
    "LIMIT_MIN": (0x05, 0, 3, 20),
    "LIMIT_MAX": (0x08, 0xFFFFF, 3, 20),
    "TIMEOUT": (0x0B, 0x0100, 2, 16),
    "STATUS": (0x10, 0, 1, 2),
    "QUAL_COUNT": (0x11, 0, 3, 24),
    "LOST_COUNT": (0x14, 0, 2, 16),
    "ID": (0x1F, None, 1, 8),
}
TOP_REGISTERS = {
    "CTRL": (0x00, 0, 1, 2),
    "SEQ": (0x01, 0, 1, 2),
    "A_EN": (0x02, 0, 1, 4),
    "B_EN": (0x03, 0, 1, 4),
    "HOLDOFF": (0x04, 3, 2, 16),
    "DESKEW0": (0x06, 0, 1, 8),
    "DESKEW1": (0x07, 0, 1, 8),
    "DESKEW2": (0x08, 0, 1, 8),
    "DESKEW3": (0x09, 0, 1, 8),
    "STATUS": (0x10, 0, 1, 1),
    "TRIG_COUNT": (0x11, 0, 3, 24),
    "ID": (0x1F, 0x01, 1, 8),
}
STATUS_NAMES = {"STATUS", "QUAL_COUNT", "LOST_COUNT", "TRIG_COUNT"}


class RegisterNode:
    """Ring-side registers of one node. Status registers hold the last snapshot."""

    def __init__(self, node):
        self.node = node
        self.table = TOP_REGISTERS if node == 0 else CHANNEL_REGISTERS
        self.bytes = {}
        for name, (address, _, count, _) in self.table.items():
            for offset in range(count):
                self.bytes[address + offset] = name
        self.reset()

    def reset(self):
        self.values = {}
        for name, (_, reset, _, _) in self.table.items():
            if name == "ID":
                reset = 0x01 if self.node == 0 else 0x10 + self.node - 1
            self.values[name] = reset
        self.values["CTRL"] = 0

    def locate(self, address):
        name = self.bytes.get(address)
        if name is None:
            return None, 0
        return name, address - self.table[name][0]

    def read(self, address):
        name, offset = self.locate(address)
        if name is None or name == "CTRL":
            return 0
        return self.values[name] >> (8 * offset) & 0xFF

    def write(self, address, data):
        """Write one byte; returns False for a register that takes no write."""
        name, offset = self.locate(address)
        if name is None or name in STATUS_NAMES or name in ("ID", "CTRL"):
            return False
        width = self.table[name][3]
        value = self.values[name] & ~(0xFF << 8 * offset) | data << 8 * offset
        self.values[name] = value & ((1 << width) - 1)
        return True

    def channel_config(self):
        mode = self.values["MODE"]
        return ChannelConfig(mode=mode & 7, pos_en=mode >> 3 & 1, neg_en=mode >> 4 & 1, width_level=mode >> 5 & 1,
                             level_lo=self.values["LEVEL_LO"], level_hi=self.values["LEVEL_HI"], hyst=self.values["HYST"],
                             limit_min=self.values["LIMIT_MIN"], limit_max=self.values["LIMIT_MAX"],
                             timeout=self.values["TIMEOUT"])

    def top_config(self):
        seq = self.values["SEQ"]
        return TopConfig(a_then_b=seq & 1, armed=seq >> 1 & 1, a_en=self.values["A_EN"], b_en=self.values["B_EN"],
                         holdoff=self.values["HOLDOFF"],
                         deskew=tuple(self.values[f"DESKEW{channel}"] for channel in range(CHANNELS)))


def channel_register_values(config):
    return {"MODE": config.mode_reg, "LEVEL_LO": config.level_lo, "LEVEL_HI": config.level_hi, "HYST": config.hyst,
            "LIMIT_MIN": config.limit_min, "LIMIT_MAX": config.limit_max, "TIMEOUT": config.timeout}


def top_register_values(config):
    values = {"SEQ": config.seq_reg, "A_EN": config.a_en, "B_EN": config.b_en, "HOLDOFF": config.holdoff}
    for channel in range(CHANNELS):
        values[f"DESKEW{channel}"] = config.deskew[channel]
    return values


# EDGES AND WORDS
@dataclass(frozen=True)
class Crossing:
    sample: int
    level: int
    direction: int
    pos: int


@dataclass(frozen=True)
class Edge:
    """A qualified edge of a channel: position in its word, kind and measured value."""
    pos: int
    kind: int
    value: int


@dataclass
class Attempt:
    """One word offered to a ring: its content without the lost field, how many
    events it stands for and how many of them it leaves uncounted."""
    data: int
    weight: int
    extras: int


def kind_of(level, direction):
    return direction << 1 | level


def event_data(word, pos, value, mode, kind, overflow):
    return ((word & WORD_MASK) << 40 | pos << 32 | min(value, DURATION_MAX) << 12 | mode << 9 | kind << 6
            | overflow << 5)


def log_data(word, pos, chan, kind, seq, a_chan, a_pos, a_age):
    return ((word & WORD_MASK) << 40 | pos << 32 | chan << 30 | kind << 27 | seq << 26 | a_chan << 24 | a_pos << 16
            | min(a_age, LOG_AGE_MAX) << 4)


def thresholds(config):
    rise = [min(level + config.hyst, 254) for level in (config.level_lo, config.level_hi)]
    fall = [max(level - config.hyst, 1) for level in (config.level_lo, config.level_hi)]
    return rise, fall


class ModelError(Exception):
    """The stimulus reaches a case that the model does not decide."""


# CHANNEL
class Channel:
    def __init__(self, chan_id):
        self.chan_id = chan_id
        self.reset()

    def reset(self):
        self.primed = False
        self.previous = 0
        self.sides = [0, 0]
        self.last_levels = None
        self.width_start = None
        self.band_entry = None
        self.restart = None
        self.armed = False
        self.qual_count = 0
        self.lost_count = 0
        self.status = 0

    # DETECTION
    def detect(self, samples, config):
        rise, fall = thresholds(config)
        levels = (config.level_lo, config.level_hi)
        prime = not self.primed or config.priming_key() != self.last_levels
        candidates = []
        if prime:
            self.sides = [int(samples[0] >= levels[k]) for k in (LOWER, UPPER)]
        previous = samples[0] if prime else self.previous
        for index in range(1 if prime else 0, SAMPLES):
            sample = samples[index]
            if index > 0:
                previous = samples[index - 1]
            found = []
            for level in (LOWER, UPPER):
                if not self.sides[level] and sample > rise[level]:
                    self.sides[level] = 1
                    fraction = 32 * (rise[level] - previous) // (sample - previous)
                    found.append(Crossing(index, level, RISE, 32 * index + fraction))
                elif self.sides[level] and sample < fall[level]:
                    self.sides[level] = 0
                    fraction = 32 * (previous - fall[level]) // (previous - sample)
                    found.append(Crossing(index, level, FALL, 32 * index + fraction))
            # both crossings of one sample interval have one direction; falling ones meet the upper level first
            if len(found) == 2 and found[0].direction == FALL:
                found.reverse()
            candidates.extend(found)
        self.primed = True
        self.last_levels = config.priming_key()
        self.previous = samples[SAMPLES - 1]
        assert all(0 <= crossing.pos - 32 * crossing.sample < 32 for crossing in candidates)
        return prime, ([] if prime else candidates)

    @staticmethod
    def order(slots):
        return sorted(slots, key=lambda c: (c.pos, c.level if c.direction == RISE else 1 - c.level))

    # QUALIFICATION
    def word(self, word, valid, samples, config, strict=True):
        """One word; returns (edges in slot order, overflow, attempt or None)."""
        edges, overflow = [], 0
        if not valid:
            self.check_timeout(word, None, self.sides[config.width_level], config, edges, valid=False, strict=strict)
            return edges, 0, None
        sides_before = list(self.sides)
        prime, candidates = self.detect(samples, config)
        if prime:
            if strict and config.mode == MODE_TIMEOUT and self.timeout_due(word, config):
                raise ModelError(f"timeout due in priming word {word}")
            self.width_start = None
            self.band_entry = None
            self.restart, self.armed = (word, 0, config.mode_reg), True
            return edges, 0, None
        overflow = int(len(candidates) > SLOTS)
        slots = self.order(candidates[:SLOTS])
        width_crossings = [c for c in candidates if c.level == config.width_level]
        if overflow:
            first = min((32 * c.sample for c in width_crossings), default=None)
            self.check_timeout(word, first, sides_before[config.width_level], config, edges, valid=True, strict=strict)
            if config.mode == MODE_EDGE:
                for crossing in slots:
                    if crossing.level == config.width_level and self.edge_enabled(crossing, config):
                        edges.append(Edge(crossing.pos, kind_of(crossing.level, crossing.direction), 0))
            self.width_start = None
            self.band_entry = None
            if width_crossings:
                self.restart, self.armed = (word, 32 * width_crossings[-1].sample, config.mode_reg), True
        else:
            first = next((c.pos for c in slots if c.level == config.width_level), None)
            self.check_timeout(word, first, sides_before[config.width_level], config, edges, valid=True, strict=strict)
            qualifier_sides = sides_before
            for crossing in slots:
                edge = self.step(word, crossing, qualifier_sides, config)
                if edge is not None:
                    edges.append(edge)
        self.qual_count = (self.qual_count + len(edges)) & 0xFFFFFF
        if overflow:
            self.status |= 1
        attempt = None
        if edges:
            first_edge = edges[0]
            attempt = Attempt(event_data(word, first_edge.pos, first_edge.value, config.mode, first_edge.kind, overflow),
                              len(edges), len(edges) - 1)
        elif overflow:
            attempt = Attempt(event_data(word, 0, 0, 0, 0, 1), 1, 0)
        if attempt is not None and attempt.extras:
            self.lost_count = min(self.lost_count + attempt.extras, 0xFFFF)
            self.status |= 2
        return edges, overflow, attempt

    @staticmethod
    def edge_enabled(crossing, config):
        return config.pos_en if crossing.direction == RISE else config.neg_en

    def timeout_due(self, word, config):
        # At least TIMEOUT words, since a commit may lower TIMEOUT below the words already counted. Under
        # another MODE than the restart's the timeout waits, still armed, for that MODE to come back.
        if self.restart is None or not self.armed:
            return False
        restart_word, _, restart_mode = self.restart
        return config.mode_reg == restart_mode and word - restart_word >= max(config.timeout, 1)

    def check_timeout(self, word, first_width_pos, side, config, edges, valid, strict):
        """The timeout fires in the first word at least TIMEOUT words after its restart, under that word's
        TIMEOUT and the restart's MODE, unless a width-level crossing of that word comes first."""
        if not self.timeout_due(word, config):
            return
        position = self.restart[1]
        if first_width_pos is not None and first_width_pos < position:
            return
        self.armed = False
        if config.mode != MODE_TIMEOUT:
            return
        if not valid and strict:
            raise ModelError(f"timeout due in invalid word {word}")
        if (config.pos_en and side) or (config.neg_en and not side):
            value = min(max(config.timeout, 1) * 256, DURATION_MAX)
            edges.append(Edge(position, 4 | side << 1 | config.width_level, value))

    def step(self, word, crossing, sides, config):
        """One crossing through the qualifier state; updates sides in place."""
        time = word * 256 + crossing.pos
        in_before = sides[LOWER] == 1 and sides[UPPER] == 0
        sides[crossing.level] = crossing.direction
        in_after = sides[LOWER] == 1 and sides[UPPER] == 0
        kind = kind_of(crossing.level, crossing.direction)
        mode, edge = config.mode, None

        def within(duration):
            return config.limit_min <= duration <= config.limit_max

        if crossing.level == config.width_level:
            if mode == MODE_EDGE and self.edge_enabled(crossing, config):
                edge = Edge(crossing.pos, kind, 0)
            elif mode in (MODE_WIDTH, MODE_GLITCH) and self.width_start is not None:
                ends_high = crossing.direction == FALL and config.pos_en
                ends_low = crossing.direction == RISE and config.neg_en
                width = min(time - self.width_start, DURATION_MAX)
                passed = within(width) if mode == MODE_WIDTH else width < config.limit_max
                if (ends_high or ends_low) and passed:
                    edge = Edge(crossing.pos, kind, width)
            self.width_start = time
            self.restart, self.armed = (word, crossing.pos, config.mode_reg), True

        if in_before and not in_after:
            upward = crossing.level == UPPER and crossing.direction == RISE
            downward = crossing.level == LOWER and crossing.direction == FALL
            if self.band_entry is not None and mode in (MODE_RUNT, MODE_WINDOW, MODE_SLEW):
                entered, from_below = self.band_entry
                duration = min(time - entered, DURATION_MAX)
                if mode == MODE_RUNT:
                    wanted = (config.pos_en and from_below and downward) or (config.neg_en and not from_below and upward)
                elif mode == MODE_WINDOW:
                    wanted = (config.pos_en and upward) or (config.neg_en and downward)
                else:
                    wanted = (config.pos_en and from_below and upward) or (config.neg_en and not from_below and downward)
                if wanted and within(duration):
                    edge = Edge(crossing.pos, kind, duration)
            self.band_entry = None
        elif in_after and not in_before:
            from_below = crossing.level == LOWER and crossing.direction == RISE
            self.band_entry = (time, from_below)
        return edge


# TOP
@dataclass
class Trigger:
    word: int
    pos: int
    chan: int
    kind: int
    seq: int
    a_chan: int
    a_pos: int
    a_age: int

    def log(self):
        return log_data(self.word, self.pos, self.chan, self.kind, self.seq, self.a_chan, self.a_pos, self.a_age)


@dataclass
class TopEdge:
    word: int
    pos: int
    chan: int
    kind: int


class Top:
    def __init__(self):
        self.reset()

    def reset(self):
        self.carry = [[] for _ in range(CHANNELS)]
        self.state = "armed"
        self.holdoff_end = None
        self.stored_a = None
        self.trig_count = 0

    def word(self, word, channel_edges, config):
        """channel_edges[c]: edges of word `word` of channel c, in slot order. Returns a Trigger or None."""
        present = []
        for channel in range(CHANNELS):
            carried, self.carry[channel] = self.carry[channel], []
            current = []
            for edge in channel_edges[channel]:
                pos = edge.pos + config.deskew[channel]
                if pos >= 256:
                    self.carry[channel].append(TopEdge(word + 1, pos - 256, channel, edge.kind))
                else:
                    current.append(TopEdge(word, pos, channel, edge.kind))
            present.extend(carried + current)

        if not config.armed:
            self.state, self.holdoff_end, self.stored_a = "armed", None, None
            return None
        if self.state == "holdoff":
            end_word, end_pos = self.holdoff_end
            if word < end_word:
                return None
            assert word == end_word
            present = [edge for edge in present if edge.pos >= end_pos]
            self.state = "armed"

        def earliest(edges):
            return min(edges, key=lambda edge: (edge.pos, edge.chan), default=None)

        a_edges = [edge for edge in present if config.a_en >> edge.chan & 1]
        b_edges = [edge for edge in present if config.b_en >> edge.chan & 1]
        first_a = earliest(a_edges)
        trigger = None
        if self.state == "armed":
            if first_a is not None:
                if config.a_then_b:
                    first_b = earliest([edge for edge in b_edges if edge.pos > first_a.pos])
                    if first_b is not None:
                        trigger = Trigger(word, first_b.pos, first_b.chan, first_b.kind, 1, first_a.chan, first_a.pos, 0)
                    else:
                        self.state, self.stored_a = "waiting", first_a
                else:
                    trigger = Trigger(word, first_a.pos, first_a.chan, first_a.kind, 0, first_a.chan, first_a.pos, 0)
        elif self.state == "waiting":
            first_b = earliest(b_edges)
            if first_b is not None:
                stored = self.stored_a
                trigger = Trigger(word, first_b.pos, first_b.chan, first_b.kind, 1, stored.chan, stored.pos,
                                  min(word - stored.word, LOG_AGE_MAX))
        if trigger is not None:
            self.state = "holdoff"
            self.holdoff_end = (word + max(config.holdoff, HOLDOFF_MIN), trigger.pos)
            self.stored_a = None
            self.trig_count = (self.trig_count + 1) & 0xFFFFFF
        return trigger


# CORE SEGMENT
@dataclass
class Segment:
    """Stimulus of one core reset period, indexed by the edge number n after release (1-based).

    valid[c][n], data[c][n] hold channel c's port values at edge n. configs is a list of
    (first word, ChannelConfig list, TopConfig): the setting that words from that word on use."""
    valid: list
    data: list
    configs: list
    strict: bool = True
    snapshots: list = field(default_factory=list)  # (word, nodes whose sticky bits clear) of each status snapshot


@dataclass
class SegmentResult:
    triggers: list            # (edge n at the receiver, Trigger)
    attempts: list            # per source, list of (word, Attempt)
    snapshots: list           # per snapshot word: (channel status tuples, top tuple)
    qualified: list           # per channel, list of (word, edges)


def config_at(configs, word):
    current = configs[0]
    for entry in configs:
        if entry[0] <= word:
            current = entry
    return current


def run_segment(segment, length=None):
    """Run one segment from its core reset release. length: edges to simulate."""
    channels = [Channel(channel) for channel in range(CHANNELS)]
    top = Top()
    total = length if length is not None else len(segment.valid[0]) - 1
    triggers, attempts, qualified = [], [[] for _ in range(SOURCES)], [[] for _ in range(CHANNELS)]
    snapshots = []
    snapshot_words = sorted(segment.snapshots)

    def take(clears):
        snapshots.append(([(ch.status, ch.qual_count, ch.lost_count) for ch in channels], (top.trig_count,)))
        for channel in range(CHANNELS):
            if clears >> (channel + 1) & 1:
                channels[channel].status = 0

    for n in range(FIRST_ACCEPTED_EDGE, total + 1):
        word = n - WORD_EDGE_OFFSET
        while snapshot_words and snapshot_words[0][0] <= word:
            take(snapshot_words.pop(0)[1])
        _, channel_configs, top_config = config_at(segment.configs, word)
        edges_now = []
        for channel in range(CHANNELS):
            samples = segment.data[channel][n] if n < len(segment.data[channel]) else [0] * SAMPLES
            valid = segment.valid[channel][n] if n < len(segment.valid[channel]) else 0
            edges, overflow, attempt = channels[channel].word(word, valid, samples, channel_configs[channel],
                                                              strict=segment.strict)
            edges_now.append(edges)
            if edges:
                qualified[channel].append((word, edges))
            if attempt is not None:
                attempts[channel].append((word, attempt))
        trigger = top.word(word, edges_now, top_config)
        if trigger is not None:
            triggers.append((trigger.word + WORD_EDGE_OFFSET + TRIGGER_LATENCY, trigger))
            attempts[SOURCE_LOG].append((trigger.word, Attempt(trigger.log(), 1, 0)))
    while snapshot_words:
        take(snapshot_words.pop(0)[1])
    return SegmentResult(triggers, attempts, snapshots, qualified)


def pack_word(samples):
    value = 0
    for index, sample in enumerate(samples):
        value |= (int(sample) & 0xFF) << (8 * index)
    return value
