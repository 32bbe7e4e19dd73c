import sys
from pathlib import Path

import tqa_model as m
from tqa_model import ChannelConfig, TopConfig
from tqa_plan import (Plan, PlanError, emit, OP_MARK, OP_FIGURE, OP_WAIT_RO_TRANSFER, DOMAIN_CORE, DOMAIN_RO,
                      DOMAIN_RING, DEADLINE_SLACK, GARBAGE)

COMMAND = "python3 model/tqa_cases.py"
ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# LEVELS OF MOST CASES
LOW, MID, HIGH = 0x30, 0x80, 0xD0
EDGE_BOTH = dict(mode=m.MODE_EDGE, pos_en=1, neg_en=1)


class Wave:
    """Samples of one channel, with crossings placed to 1/32 sample.

    A crossing at time t (1/32 sample from the wave's first sample) lies between
    samples t // 32 - 1 and t // 32, at fraction t % 32."""

    def __init__(self, value):
        self.samples = []
        self.value = value

    def to(self, index):
        if len(self.samples) > index:
            raise PlanError(f"wave is already {len(self.samples)} samples long, wanted {index}")
        self.samples += [self.value] * (index - len(self.samples))

    def hold(self, count, value=None):
        if value is not None:
            self.value = value
        self.samples += [self.value] * count

    def cross(self, time, threshold, rising, after=None):
        index, fraction = divmod(time, 32)
        self.to(index - 1)
        if rising:
            pair = [threshold - fraction, threshold - fraction + 32]
        else:
            pair = [threshold + fraction, threshold + fraction - 32]
        if not all(0 <= value <= 255 for value in pair):
            raise PlanError(f"crossing of {threshold} at fraction {fraction} leaves the sample range")
        self.samples += pair
        self.value = pair[1] if after is None else after

    def ramp(self, start, stop, step):
        """A straight edge from start to stop, one step a sample."""
        value = start
        while (step > 0 and value < stop) or (step < 0 and value > stop):
            self.samples.append(int(round(value)))
            value += step
        self.value = stop
        self.samples.append(stop)

    def __len__(self):
        return len(self.samples)


def rise_threshold(level, hyst):
    return min(level + hyst, 255)


def fall_threshold(level, hyst):
    return max(level - hyst, 0)


def configure(plan, channels=None, top=None, clear=False, quiet="idle"):
    """Write the changed registers and commit the nodes that changed."""
    nodes = []
    if channels is not None:
        for channel, config in enumerate(channels):
            if config is None:
                continue
            before = dict(plan.nodes[channel + 1].values)
            plan.write_channel(channel, config)
            if plan.nodes[channel + 1].values != before or clear:
                nodes.append(channel + 1)
    if top is not None:
        before = dict(plan.nodes[0].values)
        plan.write_top(top)
        if plan.nodes[0].values != before or clear:
            nodes.append(0)
    if nodes:
        plan.commit(sorted(nodes), clear=clear, quiet=quiet)
    return nodes


def finish(plan, tail=60):
    plan.idle(tail)
    plan.wait_core(plan.segment.next_n - 1)


# RUN: WORKLOAD
def workload():
    """Every slot of every channel full in every word, triggers every few words, readout saturated."""
    plan = Plan("workload", seed=11)
    plan.lossy = True
    rng = plan.rng
    plan.start()
    edge = ChannelConfig(**EDGE_BOTH, level_hi=0xF0)
    top = TopConfig(a_then_b=1, armed=1, a_en=0b0001, b_en=0b1110, holdoff=3, deskew=(0, 37, 150, 255))
    configure(plan, [edge] * 4, top)
    low_threshold = fall_threshold(0x60, 4)
    high_threshold = rise_threshold(0x60, 4)

    def burst(words):
        streams = [[] for _ in range(m.CHANNELS)]
        for channel in range(m.CHANNELS):
            for _ in range(words):
                places = sorted(rng.sample(range(m.SAMPLES), 4))
                level = 0
                samples = []
                for index in range(m.SAMPLES):
                    if index in places:
                        level ^= 1
                    samples.append(rng.randrange(high_threshold + 1, 0xE1) if level
                                   else rng.randrange(0x08, low_threshold))
                streams[channel] += samples
        plan.samples(streams)

    burst(400)
    plan.commit([1, 2, 3, 4], quiet="idle", during=lambda: plan.op(OP_MARK, arg=1))
    for channel in range(m.CHANNELS):
        plan.read(channel + 1, "QUAL_COUNT", capture_base=3 * channel)
    plan.op(OP_MARK, arg=3)
    burst(1600)
    plan.commit([1, 2, 3, 4], quiet="idle", during=lambda: [plan.op(OP_MARK, arg=2), plan.op(OP_MARK, arg=4)])
    for channel in range(m.CHANNELS):
        plan.read(channel + 1, "QUAL_COUNT", capture_base=12 + 3 * channel)
    plan.op(OP_FIGURE, arg=1)
    burst(200)
    finish(plan)
    plan.watchdog_us = 120
    return plan



# PULSE SHAPES
class Levels:
    def __init__(self, config):
        self.rise_lo = rise_threshold(config.level_lo, config.hyst)
        self.fall_lo = fall_threshold(config.level_lo, config.hyst)
        self.rise_hi = rise_threshold(config.level_hi, config.hyst)
        self.fall_hi = fall_threshold(config.level_hi, config.hyst)


def shape(wave, levels, kind, start, end):
    """One excursion from the wave's resting side, crossing at start and end (1/32 sample)."""
    if kind == "high_lo":           # lower level: low, high pulse, low
        wave.cross(start, levels.rise_lo, True, after=MID)
        wave.cross(end, levels.fall_lo, False, after=LOW)
    elif kind == "low_lo":          # lower level: in band, low pulse, in band
        wave.cross(start, levels.fall_lo, False, after=LOW)
        wave.cross(end, levels.rise_lo, True, after=MID)
    elif kind == "high_hi":         # upper level: in band, high pulse, in band
        wave.cross(start, levels.rise_hi, True, after=HIGH)
        wave.cross(end, levels.fall_hi, False, after=MID)
    elif kind == "low_hi":          # upper level: high, low pulse, high
        wave.cross(start, levels.fall_hi, False, after=MID)
        wave.cross(end, levels.rise_hi, True, after=HIGH)
    elif kind == "up":              # low, through the band, high, and back down later
        wave.cross(start, levels.rise_lo, True, after=MID)
        wave.cross(end, levels.rise_hi, True, after=HIGH)
        wave.cross(end + 400, levels.fall_hi, False, after=MID)
        wave.cross(end + 500, levels.fall_lo, False, after=LOW)
    elif kind == "down":            # high, through the band, low, and back up later
        wave.cross(start, levels.fall_hi, False, after=MID)
        wave.cross(end, levels.fall_lo, False, after=LOW)
        wave.cross(end + 400, levels.rise_lo, True, after=MID)
        wave.cross(end + 500, levels.rise_hi, True, after=HIGH)
    else:
        raise PlanError(kind)


REST = {"high_lo": LOW, "low_lo": MID, "high_hi": MID, "low_hi": HIGH, "up": LOW, "down": HIGH}
PERIOD = 12 * 256
STAGGER = 3 * 256 + 40


def limit_phase(plan, configs, kinds, durations, base=1600):
    """Each channel repeats its excursion with the listed durations; channels end their
    excursions a few words apart, so that every qualified edge can also trigger."""
    waves = []
    longest = 0
    for channel in range(m.CHANNELS):
        wave = Wave(REST[kinds[channel]])
        wave.hold(8)
        levels = Levels(configs[channel])
        for index, duration in enumerate(durations[channel]):
            end = PERIOD * index + STAGGER * channel + base + 3 * index
            shape(wave, levels, kinds[channel], end - duration, end)
        longest = max(longest, len(wave) + 80)
        waves.append(wave)
    for wave in waves:
        wave.to(longest)
    plan.samples([wave.samples for wave in waves])


def around(low, high):
    return [low - 1, low, low + 1, high - 1, high, high + 1]


# RUN: LIMITS
def limits():
    """Width, glitch, runt, window, slew and timeout at and one step beside their limits, both polarities."""
    plan = Plan("limits", seed=12)
    plan.start()
    top = TopConfig(armed=1, a_en=0xF, holdoff=3)

    def phase(configs, kinds, durations):
        configure(plan, configs, top)
        limit_phase(plan, configs, kinds, durations)

    width = ChannelConfig(mode=m.MODE_WIDTH, pos_en=1, limit_min=1000, limit_max=1100)
    glitch = ChannelConfig(mode=m.MODE_GLITCH, pos_en=1, limit_min=600, limit_max=300)
    runt = ChannelConfig(mode=m.MODE_RUNT, pos_en=1, limit_min=500, limit_max=600)
    window = ChannelConfig(mode=m.MODE_WINDOW, pos_en=1, limit_min=400, limit_max=700)
    phase([width, glitch, runt, window], ["high_lo", "high_lo", "high_lo", "up"],
          [around(1000, 1100), [299, 300, 301, 64, 100, 299], around(500, 600) + [550], around(400, 700)])

    flip = dict(pos_en=0, neg_en=1)
    phase([replace_config(width, **flip), replace_config(glitch, **flip), replace_config(runt, **flip),
           replace_config(window, **flip)],
          ["low_lo", "low_lo", "low_hi", "down"],
          [around(1000, 1100), [299, 300, 301, 64, 100, 299], around(500, 600), around(400, 700)])

    slew_up = ChannelConfig(mode=m.MODE_SLEW, pos_en=1, limit_min=200, limit_max=900)
    slew_down = ChannelConfig(mode=m.MODE_SLEW, neg_en=1, limit_min=200, limit_max=900)
    runt_both = ChannelConfig(mode=m.MODE_RUNT, pos_en=1, neg_en=1, limit_min=0, limit_max=DURATION)
    window_both = ChannelConfig(mode=m.MODE_WINDOW, pos_en=1, neg_en=1, limit_min=64, limit_max=65)
    phase([slew_up, slew_down, runt_both, window_both], ["up", "down", "high_lo", "up"],
          [around(200, 900), around(200, 900), [64, 65, 2000, 100, 3000, 1500], [63, 64, 65, 66, 64, 65]])

    width_upper = ChannelConfig(mode=m.MODE_WIDTH, pos_en=1, neg_en=1, width_level=1, limit_min=256, limit_max=512)
    glitch_upper = ChannelConfig(mode=m.MODE_GLITCH, pos_en=1, neg_en=1, width_level=1, limit_max=129)
    edge_upper = ChannelConfig(mode=m.MODE_EDGE, pos_en=1, width_level=1)
    width_wide = ChannelConfig(mode=m.MODE_WIDTH, pos_en=1, limit_min=0, limit_max=DURATION)
    phase([width_upper, glitch_upper, edge_upper, width_wide], ["high_hi", "low_hi", "high_hi", "high_lo"],
          [around(256, 512), [128, 129, 130, 64, 1000, 128], [64, 100, 200, 300, 400, 500],
           [64, 65, 66, 2047, 2048, 2049]])

    polarity_phase(plan, top)
    timeout_phase(plan, top)
    finish(plan)
    plan.watchdog_us = 200
    return plan


def polarity_phase(plan, top):
    """Width and glitch with one enable. Pulses of both polarities lie inside the limits, and the crossing
    that ends each pulse of one polarity comes after 0 to 3 crossings of the other level in its word."""
    width = ChannelConfig(mode=m.MODE_WIDTH, limit_min=1000, limit_max=1100)
    glitch = ChannelConfig(mode=m.MODE_GLITCH, limit_max=600)
    for swap in (0, 1):
        configs = [replace_config(width, width_level=1, pos_en=1 - swap, neg_en=swap),
                   replace_config(width, width_level=0, pos_en=swap, neg_en=1 - swap),
                   replace_config(glitch, width_level=1, pos_en=1 - swap, neg_en=swap),
                   replace_config(glitch, width_level=0, pos_en=swap, neg_en=1 - swap)]
        configure(plan, configs, top)
        waves = []
        for channel, config in enumerate(configs):
            span, cycle = (4, 8) if config.mode == m.MODE_WIDTH else (2, 4)
            rest, dip = (HIGH, LOW) if config.width_level else (LOW, HIGH)
            wave = Wave(rest)
            wave.hold(8 * (4 + channel))
            for count in (0, 1, 2, 3, 2, 0, 3, 1):
                wave.samples += [rest] * 4 + [MID] * 4
                for word in range(span - 1):
                    wave.samples += [MID] * 7 + [dip if count % 2 and word == span - 2 else MID]
                ending = {0: [MID] * 4, 1: [dip] * 4, 2: [MID, dip, MID, MID], 3: [dip, MID, dip, dip]}[count]
                wave.samples += ending + [rest] * 4
                wave.samples += [rest] * 8 * (cycle - span - 1)
            wave.value = rest
            waves.append(wave)
        lockstep(plan, waves, tail=80)


DURATION = m.DURATION_MAX


def replace_config(config, **changes):
    from dataclasses import replace
    return replace(config, **changes)


def timeout_phase(plan, top):
    """High and low timeouts, with the crossing one step before, at, and one step after the timeout."""
    limit = 16
    high = ChannelConfig(mode=m.MODE_TIMEOUT, pos_en=1, hyst=5, timeout=limit)
    low = ChannelConfig(mode=m.MODE_TIMEOUT, neg_en=1, hyst=5, timeout=limit)
    both = ChannelConfig(mode=m.MODE_TIMEOUT, pos_en=1, neg_en=1, hyst=5, timeout=0)
    upper = ChannelConfig(mode=m.MODE_TIMEOUT, pos_en=1, neg_en=1, hyst=5, width_level=1, timeout=3)
    configure(plan, [high, low, both, upper], top)
    span = limit * 256
    waves = []
    for channel, config in enumerate([high, low]):
        levels = Levels(config)
        kind = "high_lo" if channel == 0 else "low_lo"
        wave = Wave(REST[kind])
        wave.hold(24)
        start = 4 * 256 + 77 + 800 * channel
        for offset in (-1, 0, 1, 5 * 256):
            shape(wave, levels, kind, start, start + span + offset)
            start += span + 3 * 256 + 301
        wave.hold(8 * 40)
        waves.append(wave)
    levels = Levels(both)
    wave = Wave(LOW)
    wave.hold(24)
    for start in range(900, 900 + 24 * 256, 1100):
        shape(wave, levels, "high_lo", start, start + 200 + start % 512)
    wave.hold(8 * 8)
    waves.append(wave)
    levels = Levels(upper)
    wave = Wave(MID)
    wave.hold(24)
    for start in range(1000, 1000 + 30 * 256, 1500):
        shape(wave, levels, "high_hi", start, start + 700 + start % 900)
    wave.hold(8 * 8)
    waves.append(wave)
    longest = max(len(wave) for wave in waves)
    for wave in waves:
        wave.to(longest)
    plan.samples([wave.samples for wave in waves])



def crossings(wave, levels, times, level=0):
    """Alternate crossings of one level at the given times, starting from the wave's side."""
    low, high = (LOW, MID) if level == 0 else (MID, HIGH)
    rise, fall = (levels.rise_lo, levels.fall_lo) if level == 0 else (levels.rise_hi, levels.fall_hi)
    rising = wave.value < (rise + fall) // 2
    for time in times:
        wave.cross(time, rise if rising else fall, rising, after=high if rising else low)
        rising = not rising


def lockstep(plan, waves, tail=8):
    longest = max(len(wave) for wave in waves) + tail
    for wave in waves:
        wave.to(longest)
    plan.samples([wave.samples for wave in waves])


# RUN: SLOPE
def slope():
    """Slow and noisy edges through hysteresis, close levels, and peaks that stay inside the hysteresis."""
    plan = Plan("slope", seed=13)
    rng = plan.rng
    plan.start()
    top = TopConfig(armed=1, a_en=0xF, holdoff=3)
    lower = ChannelConfig(**EDGE_BOTH, level_lo=0x70, level_hi=0xC0, hyst=8)
    upper = ChannelConfig(**EDGE_BOTH, width_level=1, level_lo=0x40, level_hi=0x9A, hyst=12)
    close_slew = ChannelConfig(mode=m.MODE_SLEW, pos_en=1, neg_en=1, level_lo=0x80, level_hi=0x84, hyst=0,
                               limit_min=0, limit_max=40)
    close_window = ChannelConfig(mode=m.MODE_WINDOW, pos_en=1, neg_en=1, level_lo=0x80, level_hi=0x84, hyst=0,
                                 limit_min=0, limit_max=0)
    configure(plan, [lower, upper, close_slew, close_window], top)

    waves = []
    for channel, config in enumerate([lower, upper]):
        wave = Wave(0x20)
        wave.hold(16)
        level = config.level_lo if channel == 0 else config.level_hi
        for step in (1, 2, 3, 5, 7, 11, 17, 29, 1.5, 4.25):
            for target in (0xE0, 0x20):
                noise = [rng.randint(-3, 3) for _ in range(400)]
                start = wave.value
                count = int(abs(target - start) / step) + 1
                for index in range(count):
                    value = start + (step if target > start else -step) * index
                    wave.samples.append(max(0, min(255, int(value) + noise[index % 400])))
                wave.hold(4 * 8 + rng.randrange(8), target)
            # a peak that reaches into the band above the level, but not past L + h
            wave.hold(6, level - config.hyst - 10)
            wave.hold(3, level + config.hyst - 1)
            wave.hold(3, level)
            wave.hold(6, 0x20)
            # and a dip below L that stays above L - h
            wave.hold(12, 0xE0)
            wave.hold(3, level - config.hyst + 1)
            wave.hold(6, 0xE0)
            wave.hold(24, 0x20)
        waves.append(wave)
    for config in (close_slew, close_window):
        wave = Wave(0x00)
        wave.hold(16)
        for low, high in ((0x00, 0xFF), (0x10, 0xF0), (0x7F, 0x85), (0x00, 0x84), (0x7F, 0xFF), (0x40, 0xC8)):
            for _ in range(3):
                wave.hold(13, low)
                wave.hold(29, high)
            wave.hold(31, low)
        waves.append(wave)
    lockstep(plan, waves)
    mixed_phases(plan)
    high_thresholds(plan, top)
    inverted_band(plan, top)
    finish(plan)
    plan.watchdog_us = 300
    return plan


def high_thresholds(plan, top):
    """Rise thresholds between 191 and 253 on either level, crossed by slow ramps."""
    configs = [ChannelConfig(**EDGE_BOTH, width_level=1, level_hi=0xC8, hyst=6),
               ChannelConfig(**EDGE_BOTH, width_level=0, level_lo=0xE0, level_hi=0xF0, hyst=4),
               ChannelConfig(**EDGE_BOTH, width_level=1, level_hi=0xF9, hyst=4),
               ChannelConfig(**EDGE_BOTH, width_level=1, level_lo=0x50, level_hi=0xBA, hyst=5)]
    peaks = [0xE8, 0xF0, 0xFF, 0xC4]
    configure(plan, configs, top)
    waves = []
    for channel in range(m.CHANNELS):
        wave = Wave(0x40)
        wave.hold(16)
        for step in (1, 3, 7, 2.5):
            wave.ramp(0x40, peaks[channel], step)
            wave.hold(40 + 8 * channel)
            wave.ramp(peaks[channel], 0x40, -step)
            wave.hold(40)
        waves.append(wave)
    lockstep(plan, waves, tail=16)


def inverted_band(plan, top):
    """Window mode with the upper level just below the lower one. A step up enters the band and leaves it
    at one position. The lower level then falls in slot 2 while the upper side is still high, which is not
    a band exit."""
    configs = [ChannelConfig(mode=m.MODE_WINDOW, pos_en=channel & 1, neg_en=1, level_lo=0x82, level_hi=0x80, hyst=0,
                             limit_min=0, limit_max=DURATION) for channel in range(m.CHANNELS)]
    configure(plan, configs, top)
    waves = []
    for channel in range(m.CHANNELS):
        wave = Wave(0x00)
        wave.hold(16)
        for repeat in range(6):
            wave.to(8 * (4 + 6 * repeat + channel))
            wave.samples += [0x00, 0xFF, 0x81, 0x70, 0x70, 0x70, 0x70, 0x70]
            wave.hold(24, 0x70)
            # a full step down crosses both levels at one position, upper first
            wave.samples += [0xFF] * 4 + [0x00] * 4
            wave.hold(8, 0x00)
        waves.append(wave)
    lockstep(plan, waves, tail=16)


def random_walk(rng, words, values, change=0.35):
    samples, value = [], rng.choice(values)
    for _ in range(8 * words):
        if rng.random() < change:
            value = rng.choice(values) if rng.random() < 0.8 else rng.randrange(256)
        samples.append(value)
    return samples


def mixed_phases(plan):
    """Dense random traffic in every mode on every channel, several crossings a word, both polarities."""
    rng = plan.rng
    modes = [m.MODE_RUNT, m.MODE_WINDOW, m.MODE_SLEW, m.MODE_WIDTH, m.MODE_GLITCH]
    values = [0x20, 0x50, 0x80, 0x90, 0xB8, 0xE0]
    top = TopConfig(armed=1, a_en=0b1111, holdoff=3)
    for turn in range(5):
        configs = []
        for channel in range(m.CHANNELS):
            mode = modes[(turn + channel) % len(modes)]
            configs.append(ChannelConfig(mode=mode, pos_en=1, neg_en=1, width_level=(turn + channel) % 2,
                                         level_lo=0x60 + 4 * channel, level_hi=0xA0 - 2 * turn, hyst=3 + turn % 3,
                                         limit_min=rng.choice([0, 32, 64, 96]), limit_max=rng.choice([400, 800, 3000]),
                                         timeout=1))
        configure(plan, configs, top)
        plan.samples([random_walk(rng, 150, values) for _ in range(m.CHANNELS)])
    # inverted levels: rising crossings leave the lower level last and the sorter has to swap them
    inverted = [ChannelConfig(**EDGE_BOTH, width_level=level, level_lo=0xA8, level_hi=0x58, hyst=2, timeout=1)
                for level in (0, 1, 0, 1)]
    configure(plan, inverted, top)
    steps = [0x10, 0xF0, 0x30, 0xD0, 0x00, 0xFF]
    plan.samples([random_walk(rng, 150, steps, change=0.5) for _ in range(m.CHANNELS)])
    band_modes = [m.MODE_WINDOW, m.MODE_RUNT, m.MODE_SLEW, m.MODE_WINDOW]
    inverted = [replace_config(config, mode=band_modes[channel], limit_min=0, limit_max=DURATION)
                for channel, config in enumerate(inverted)]
    configure(plan, inverted, top)
    plan.samples([random_walk(rng, 150, steps + [0x80], change=0.5) for _ in range(m.CHANNELS)])


# RUN: OVERFLOW
def overflow():
    """Overflow words between pulses near a width limit, a timeout after an overflow word, and the sticky bit."""
    plan = Plan("overflow", seed=14)
    plan.start()
    top = TopConfig(armed=1, a_en=0xF, holdoff=3)
    width = ChannelConfig(mode=m.MODE_WIDTH, pos_en=1, neg_en=1, limit_min=1000, limit_max=1100, timeout=1)
    timeout = ChannelConfig(mode=m.MODE_TIMEOUT, pos_en=1, neg_en=1, timeout=12)
    edge = ChannelConfig(**EDGE_BOTH, timeout=1)
    runt = ChannelConfig(mode=m.MODE_RUNT, pos_en=1, neg_en=1, limit_min=100, limit_max=700, timeout=1)
    configure(plan, [width, timeout, edge, runt], top)
    burst_up = [0x00, 0xFF] * 4          # after a low sample: eight crossings of each level, ends high
    burst_down = [0xFF, 0x00] * 4        # after a high sample: ends low
    runt_burst = [0x80, 0x30] * 4        # lower level only, ends low

    def channel_wave(config, rest, plan_steps):
        levels = Levels(config)
        wave = Wave(rest)
        wave.hold(16)
        for step in plan_steps:
            step(wave, levels)
        return wave

    def word_at(wave, word, samples):
        wave.to(8 * word)
        wave.samples += samples
        wave.value = samples[-1]

    def pulse(start, duration):
        return lambda wave, levels: shape(wave, levels, "high_lo", start, start + duration)

    def burst(word, samples, rest):
        def step(wave, levels):
            word_at(wave, word, samples)
            wave.hold(1, rest)
        return step

    def width_blocks(wave, levels):
        block = 4
        for duration in (999, 1000, 1001, 1099, 1100, 1101):
            # an overflow word ending low just before a pulse: the pulse is measured
            word_at(wave, block, burst_down)
            wave.hold(1, LOW)
            shape(wave, levels, "high_lo", 256 * (block + 2) + 40, 256 * (block + 2) + 40 + duration)
            # an overflow word ending high inside a high pulse: its end is not measured
            wave.cross(256 * (block + 9) + 40, levels.rise_lo, True, after=MID)
            word_at(wave, block + 10, [0xFF, 0x00, 0xFF, 0x00, 0xFF, 0x00, 0xFF, 0xD0])
            wave.hold(1, MID)
            wave.cross(256 * (block + 9) + 40 + duration, levels.fall_lo, False, after=LOW)
            # an overflow word ending low inside a low pulse: its end is not measured either
            wave.cross(256 * (block + 16) + 100, levels.rise_lo, True, after=MID)
            wave.cross(256 * (block + 17) + 100, levels.fall_lo, False, after=LOW)
            word_at(wave, block + 18, burst_up[:7] + [0x00])
            wave.hold(1, LOW)
            wave.cross(256 * (block + 17) + 100 + duration, levels.rise_lo, True, after=MID)
            wave.cross(256 * (block + 23) + 100, levels.fall_lo, False, after=LOW)
            block += 26

    steps0 = [width_blocks]
    steps1 = []
    word = 4
    for ending, rest in ((burst_up, HIGH), (burst_down, LOW), ([0x00, 0xFF, 0x00, 0xFF, 0x00, 0xFF, 0x40, 0x40], LOW)):
        steps1.append(burst(word, ending, rest))
        word += 20
    # the timeout falls due in an overflow word: crossings count at P = 32 i there
    steps1.append(lambda wave, levels: wave.cross(256 * 70 + 100, levels.rise_lo, True, after=HIGH))
    steps1.append(burst(82, [HIGH] * 4 + [0x00, 0xFF, 0x00, 0xFF], HIGH))
    steps1.append(lambda wave, levels: wave.cross(256 * 100 + 100, levels.fall_lo, False, after=LOW))
    steps1.append(burst(112, [LOW] * 2 + [0xFF, 0x00] * 3, LOW))
    steps2 = []
    for index in range(12):
        steps2.append(burst(6 + 7 * index, burst_up if index % 2 == 0 else burst_down, HIGH if index % 2 == 0 else LOW))
    steps3 = [burst(5, runt_burst, LOW), pulse(256 * 8 + 3, 300), burst(12, runt_burst, LOW),
              pulse(256 * 14 + 7, 650), burst(19, runt_burst, LOW), pulse(256 * 22 + 11, 400),
              lambda wave, levels: wave.cross(256 * 26 + 50, levels.rise_lo, True, after=MID),
              burst(27, [0x80, 0x30] * 3 + [0x80, 0x80], MID),
              lambda wave, levels: wave.cross(256 * 26 + 600, levels.fall_lo, False, after=LOW)]
    waves = [channel_wave(width, LOW, steps0), channel_wave(timeout, LOW, steps1),
             channel_wave(edge, LOW, steps2), channel_wave(runt, LOW, steps3)]
    lockstep(plan, waves, tail=8 * 16)

    configure(plan, [replace_config(width, mode=m.MODE_OFF), replace_config(timeout, mode=m.MODE_OFF),
                     replace_config(edge, mode=m.MODE_OFF), replace_config(runt, mode=m.MODE_OFF)], top, clear=True)
    for node in range(1, 5):
        plan.status_snapshot_reads(node)
    plan.commit([1, 2, 3, 4])
    for node in range(1, 5):
        plan.status_snapshot_reads(node)
    finish(plan)
    plan.watchdog_us = 200
    return plan


# RUN: SEQUENCE
def sequence():
    """A-then-B, holdoff ending inside a word, deskew carries, ties between channels."""
    plan = Plan("sequence", seed=15)
    plan.start()
    edge = ChannelConfig(**EDGE_BOTH)
    levels = Levels(edge)

    def phase(top, times, tail=8 * 12):
        configure(plan, [edge] * 4, top)
        waves = []
        for channel in range(m.CHANNELS):
            wave = Wave(LOW if plan.last[channel] < 0x60 else MID)
            wave.hold(16)
            crossings(wave, levels, sorted(times[channel]))
            waves.append(wave)
        lockstep(plan, waves, tail=tail)

    def at(word, pos):
        return 256 * word + pos

    a_then_b = TopConfig(a_then_b=1, armed=1, a_en=0b0001, b_en=0b0110, holdoff=4)
    phase(a_then_b, [
        # two B edges in the word of A, one before and one after it
        [at(4, 80), at(40, 100), at(60, 100), at(61, 100), at(80, 200), at(84, 40), at(100, 240)],
        [at(4, 20), at(4, 148), at(40, 60), at(60, 90), at(61, 90), at(80, 100), at(84, 10), at(88, 12),
         at(100, 200)],
        # B on two channels around A
        [at(40, 140), at(60, 100), at(61, 150), at(80, 201), at(86, 5), at(101, 30)],
        [at(5, 10)]])
    # the waiting state across words, and a B at the same position as A
    waiting = TopConfig(a_then_b=1, armed=1, a_en=0b0011, b_en=0b1100, holdoff=3)
    phase(waiting, [
        [at(4, 200), at(20, 100), at(40, 50), at(60, 128)],
        [at(30, 100), at(62, 20)],
        [at(4, 100), at(9, 30), at(20, 100), at(30, 99), at(31, 100), at(42, 7), at(44, 8)],
        [at(9, 30), at(20, 101), at(33, 3), at(60, 128), at(61, 129)]])
    # holdoff ending between two edges in one word, and an edge exactly at the end
    holdoff = TopConfig(armed=1, a_en=0b0111, holdoff=5)
    phase(holdoff, [
        [at(4, 120), at(9, 60), at(9, 180), at(30, 77), at(35, 77), at(50, 10), at(55, 9)],
        [at(9, 100), at(35, 78), at(50, 200), at(55, 200)],
        [at(35, 76), at(55, 10)],
        []])
    # holdoff ending mid-word with B edges before and after the end
    holdoff_b = TopConfig(a_then_b=1, armed=1, a_en=0b0001, b_en=0b0110, holdoff=6)
    phase(holdoff_b, [
        [at(4, 50), at(10, 200), at(30, 50), at(36, 150), at(60, 40), at(66, 100)],
        [at(4, 90), at(10, 40), at(10, 230), at(30, 60), at(36, 100), at(37, 20), at(60, 80), at(66, 39),
         at(66, 120)],
        [at(36, 130), at(66, 41)], []])
    # a holdoff below the minimum acts as three words
    short = TopConfig(armed=1, a_en=0b0001, holdoff=1)
    phase(short, [[at(4, 100), at(6, 200), at(7, 99), at(9, 50), at(10, 101), at(13, 100), at(14, 102)], [], [], []])
    # deskew: a carried edge meets the current word's edges; ties between channels
    plan.write_top(TopConfig(armed=0))
    plan.commit([0])
    deskew = TopConfig(armed=1, a_en=0b0110, b_en=0, holdoff=3, deskew=(0, 200, 100, 0))
    phase(deskew, [
        [],
        [at(4, 100), at(5, 10), at(20, 255), at(21, 90), at(40, 60), at(55, 120)],
        [at(5, 150), at(20, 200), at(21, 190), at(40, 216), at(55, 220), at(56, 40)],
        []])
    carry_b = TopConfig(a_then_b=1, armed=1, a_en=0b0001, b_en=0b1010, holdoff=3, deskew=(0, 200, 100, 100))
    plan.write_top(TopConfig(armed=0, deskew=carry_b.deskew))
    plan.commit([0])
    phase(carry_b, [
        [at(5, 150), at(20, 40), at(40, 10), at(60, 100)],
        [at(4, 240), at(20, 90), at(40, 60), at(60, 157)],
        [],
        [at(5, 40), at(20, 100), at(39, 200), at(60, 156)]])
    # A and B edges of all four channels a few positions apart, for the picks between channels
    rng = plan.rng
    contention = [[] for _ in range(m.CHANNELS)]
    for index in range(60):
        base = rng.randrange(40, 200)
        for channel in range(m.CHANNELS):
            contention[channel].append(at(4 + 5 * index, base + rng.randrange(0, 24)))
    plan.write_top(TopConfig(armed=0))
    plan.commit([0])
    phase(TopConfig(armed=1, a_en=0xF, b_en=0, holdoff=3), contention)
    phase(TopConfig(a_then_b=1, armed=1, a_en=0b0011, b_en=0b1110, holdoff=3), contention)
    # armed cleared while waiting: the A edge is forgotten
    plan.write_top(TopConfig(a_then_b=1, armed=1, a_en=0b0001, b_en=0b0010, holdoff=3))
    plan.commit([0])
    waves = [Wave(LOW if plan.last[channel] < 0x60 else MID) for channel in range(m.CHANNELS)]
    for wave in waves:
        wave.hold(16)
    crossings(waves[0], levels, [at(4, 100)])
    lockstep(plan, waves, tail=8 * 4)
    plan.write_top(TopConfig(a_then_b=1, armed=0, a_en=0b0001, b_en=0b0010, holdoff=3))
    plan.commit([0])
    plan.write_top(TopConfig(a_then_b=1, armed=1, a_en=0b0001, b_en=0b0010, holdoff=3))
    plan.commit([0])
    waves = [Wave(LOW if plan.last[channel] < 0x60 else MID) for channel in range(m.CHANNELS)]
    for wave in waves:
        wave.hold(16)
    crossings(waves[1], levels, [at(4, 100), at(8, 100)])
    crossings(waves[0], levels, [at(12, 100)])
    crossings(waves[1], levels, [at(16, 100)])
    lockstep(plan, waves, tail=8 * 8)
    plan.commit([0], clear=True)
    plan.status_snapshot_reads(0)
    finish(plan)
    plan.watchdog_us = 200
    return plan


# RUN: BACKPRESSURE
def backpressure():
    """Random ro_ready at several rates while four channels and the log fill their rings."""
    plan = Plan("backpressure", seed=16)
    rng = plan.rng
    plan.start()
    edge = ChannelConfig(**EDGE_BOTH, timeout=1)
    configure(plan, [edge] * 4, TopConfig(armed=1, a_en=0b0101, b_en=0, holdoff=7, deskew=(0, 0, 60, 0)))
    levels = Levels(edge)

    def traffic(words, mean_gap):
        waves = []
        for channel in range(m.CHANNELS):
            wave = Wave(LOW)
            wave.hold(8)
            times, time = [], 512 + rng.randrange(256)
            while time < 256 * (words - 2):
                times.append(time)
                gap = rng.choice([64, 70, 100, 130, 200]) if rng.random() < 0.25 else rng.randrange(64, 2 * mean_gap)
                time += gap
            crossings(wave, levels, times)
            waves.append(wave)
        lockstep(plan, waves, tail=0)

    for probability, words, gap in ((100, 800, 3000), (20, 500, 3000), (0, 150, 3000), (256, 300, 600),
                                    (60, 600, 2500)):
        plan.ro_policy(1 if probability < 256 else 0, probability)
        traffic(words, gap)
    plan.ro_policy(0)
    finish(plan, tail=200)
    plan.watchdog_us = 300
    return plan


# RUN: RING
def ring():
    """Register ring reads and writes, held writes during a commit, unknown addresses and other nodes."""
    plan = Plan("ring", seed=17)
    rng = plan.rng
    plan.start()
    plan.idle(8)
    # reset values and ID of every node, every address in the map and some outside it
    for node in range(5):
        for address in list(range(0x00, 0x20)) + [0x20, 0x7F, 0x80, 0xFF]:
            plan.frame(node, address)
    # bytes outside frames and frames for nodes 5 to 7 pass unchanged
    for byte in (0x00, 0xA5, 0x85, 0x01, 0xFF):
        plan.raw(byte)
    for node in (5, 6, 7):
        plan.frame(node, 0x02, 0x5A, write=True)
        plan.frame(node, 0x1F)
    # every configuration byte written and read back, including bits beyond each field
    for node in range(5):
        table = plan.nodes[node].table
        for name, (address, _, count, _) in table.items():
            if name in m.STATUS_NAMES or name in ("ID", "CTRL"):
                continue
            for offset in range(count):
                value = rng.randrange(256) | 0x80
                plan.frame(node, address + offset, value, write=True)
                plan.frame(node, address + offset)
    # writes to unknown addresses take nothing
    for node in range(5):
        plan.frame(node, 0x0E, 0x77, write=True)
        plan.frame(node, 0x0E)
    # set a working configuration and commit it, then traffic for the status registers
    edge = ChannelConfig(**EDGE_BOTH, timeout=1)
    for channel in range(m.CHANNELS):
        plan.write_channel(channel, edge, changed_only=False)
    plan.write_top(TopConfig(armed=1, a_en=0xF, holdoff=3), changed_only=False)

    # The frame right after a commit frame meets that node's commit in progress.
    def busy_read(node):
        return lambda: plan.frame(node, 0x00, expect=0x01)

    def held_write(node):
        return lambda: plan.frame(node, 0x03 if node else 0x02, 0x11, write=True, held=True)

    def held_commit(node):
        return lambda: plan.frame(node, 0x00, 0x01, write=True, held=True)

    def held_status(node):
        return lambda: plan.frame(node, 0x10, held=True)

    def other_node(node):
        return lambda: plan.frame((node + 1) % 5, 0x1F)

    def served_unknown(node):
        return lambda: plan.frame(node, 0x0D, 0x42, write=True)

    def served_config(node):
        return lambda: plan.frame(node, 0x04 if node else 0x03)

    # addresses just above the status registers are outside the map, so they are served during a commit
    def served_above_status(node):
        return lambda: [plan.frame(node, 0x16), plan.frame(node, 0x1D, 0x42, write=True)]

    plan.commit([0, 1, 2, 3, 4])
    levels = Levels(edge)
    waves = []
    for channel in range(m.CHANNELS):
        wave = Wave(LOW)
        wave.hold(8)
        crossings(wave, levels, [256 * (4 + 9 * k) + 37 * channel + 11 * k for k in range(6 + channel)]
                  + [256 * 90 + 60 * channel + 200])
        waves.append(wave)
    lockstep(plan, waves, tail=16)
    for node in range(5):
        for frames in (busy_read, held_write, held_commit, held_status, other_node, served_unknown, served_config,
                       served_above_status):
            plan.commit([node], during=frames(node))
        plan.frame(node, 0x03 if node else 0x02)
        plan.status_snapshot_reads(node)
    # a write and a read of one register in consecutive frames
    plan.frame(2, 0x02, 0x61, write=True)
    plan.frame(2, 0x02)
    plan.frame(0, 0x04, 0x09, write=True)
    plan.frame(0, 0x04)
    finish(plan)
    plan.watchdog_us = 300
    return plan



def random_edges(plan, words, mean_gap, channels=(0, 1, 2, 3), config=None, start=None):
    """Random crossings of the lower level; the gaps allow two crossings in one word now and then."""
    rng = plan.rng
    levels = Levels(config or ChannelConfig())
    waves = []
    for channel in range(m.CHANNELS):
        wave = Wave(LOW if plan.last[channel] < 0x60 else MID)
        wave.hold(8)
        if channel in channels:
            times, time = [], (start if start is not None else 512 + rng.randrange(256))
            while time < 256 * (words - 2):
                times.append(time)
                gap = rng.choice([64, 70, 100, 130, 200]) if rng.random() < 0.25 else rng.randrange(64, 2 * mean_gap)
                time += gap
            crossings(wave, levels, times)
        waves.append(wave)
    longest = max(8 * words, max(len(wave) for wave in waves))
    for wave in waves:
        wave.to(longest)
    plan.samples([wave.samples for wave in waves])


TRAFFIC_TOP = TopConfig(armed=1, a_en=0b1111, holdoff=5, deskew=(0, 90, 0, 200))
TRAFFIC_EDGE = ChannelConfig(**EDGE_BOTH, timeout=1)


# RUN: RESETS
def resets():
    """Each reset alone in mid-traffic and at its minimum length, an access in the first cycle after each
    reset ends, and all three together."""
    plan = Plan("resets", seed=18)
    plan.start()
    configure(plan, [TRAFFIC_EDGE] * 4, TRAFFIC_TOP)
    for round_index in range(2):
        # readout reset while the rings are being written
        before = plan.segment.next_n
        random_edges(plan, 300, 2800)
        plan.wait_core(before + 100 + 37 * round_index)
        plan.reset(DOMAIN_RO)
        # register ring reset: the core keeps its copy, and the first frame after it reads the reset values
        before = plan.segment.next_n
        random_edges(plan, 300, 2800)
        plan.wait_core(before + 60 + 23 * round_index)
        plan.reset(DOMAIN_RING)
        plan.frame(1, 0x02)
        plan.frame(0, 0x02)
        for channel in range(m.CHANNELS):
            plan.write_channel(channel, TRAFFIC_EDGE, changed_only=False)
        plan.write_top(TRAFFIC_TOP, changed_only=False)
        plan.commit()
        # core reset in mid-traffic; the first word after it is valid and primes
        random_edges(plan, 120 + 13 * round_index, 2000)
        plan.reset(DOMAIN_CORE, traffic=30, recopy_quiet="hold")
        random_edges(plan, 200, 2400)
        # all three at their minimum lengths
        random_edges(plan, 90 + 7 * round_index, 2000)
        plan.reset(DOMAIN_CORE | DOMAIN_RO | DOMAIN_RING, traffic=40, recopy_quiet="idle")
        plan.frame(2, 0x1F)
        configure(plan, [TRAFFIC_EDGE] * 4, TRAFFIC_TOP)
        random_edges(plan, 200, 2400)
    finish(plan, tail=100)
    plan.watchdog_us = 400
    return plan


# RUN: RESET_CONFIG
def reset_config():
    """Core reset alone and ring reset alone after one and after two commits, and the first word after each
    core reset above, between and below the levels."""
    plan = Plan("reset_config", seed=19)
    plan.start()
    first = ChannelConfig(**EDGE_BOTH, level_lo=0x58, level_hi=0xB0, hyst=6, timeout=1)
    second = ChannelConfig(**EDGE_BOTH, level_lo=0x68, level_hi=0xC0, hyst=3, timeout=1)
    top = TopConfig(armed=1, a_en=0b1111, holdoff=4)

    def traffic_at(config, words=80):
        random_edges(plan, words, 1800, config=config)

    configure(plan, [first] * 4, top)                               # one commit
    traffic_at(first)
    plan.reset(DOMAIN_CORE, traffic=10)
    traffic_at(first)
    plan.commit()                                                    # two commits
    plan.reset(DOMAIN_CORE, traffic=10)
    traffic_at(first)

    configure(plan, [second] * 4, top)
    traffic_at(second)
    plan.reset(DOMAIN_RING)                                          # one commit since the ring reset
    traffic_at(second)
    for channel in range(m.CHANNELS):
        plan.write_channel(channel, first, changed_only=False)
    plan.write_top(top, changed_only=False)
    plan.commit()
    plan.commit()
    plan.reset(DOMAIN_RING)                                          # two commits
    traffic_at(first)
    plan.commit([1, 3])                                              # channels 0 and 2 take the reset values
    traffic_at(first)
    for channel in range(m.CHANNELS):
        plan.write_channel(channel, first, changed_only=False)
    plan.write_top(top, changed_only=False)
    plan.commit()

    # the first valid word after a core reset holds the input above, between and below the levels
    for value in (0xE0, 0x80, 0x20, 0x5A, 0xB2):
        plan.reset(DOMAIN_CORE, traffic=10, recopy_quiet="idle")
        plan.hold(20, [value] * 4)
        traffic_at(first, 40)
    for value in (0xE0, 0x80, 0x20):
        plan.hold(4, [value] * 4)
        plan.reset(DOMAIN_CORE, traffic=10, recopy_quiet="hold")
        traffic_at(first, 40)
    finish(plan)
    plan.watchdog_us = 400
    return plan


# RUN: SWEEP
def sweep():
    """A core or ring reset, and both together, in each cycle of a commit handshake, a readout or core
    reset in each cycle of a ring pointer crossing, and writes against the fresh copy after a core reset
    that outlasts the ring's."""
    plan = Plan("sweep", seed=20)
    plan.start()
    top = TopConfig(armed=1, a_en=0b0001, holdoff=3)
    configure(plan, [TRAFFIC_EDGE] * 4, top)
    probe_times = [256 * 2 + 77, 256 * 3 + 13, 256 * 5 + 201]

    def probe():
        waves = [Wave(LOW) for _ in range(m.CHANNELS)]
        for wave in waves:
            wave.hold(8)
        crossings(waves[0], Levels(plan.nodes[1].channel_config()), probe_times)
        lockstep(plan, waves, tail=24)

    # core reset against a commit of channel 0, one core cycle later each time
    for step in range(1, 72):
        level = 0x58 + 8 * (step % 3)
        plan.write(1, "LEVEL_LO", level)
        plan.catch_up()
        start = plan.segment.next_n
        plan.idle(20)
        plan.wait_core(start + 20, slack=40)
        # A commit that reaches the node while the core is in reset may be refused; the fresh copy
        # that follows the reset takes the same registers, so only its status bit is left open.
        plan.frame(1, 0x00, 1, write=True, status_mask=0xFE)
        plan.idle(step + 4)
        plan.reset(DOMAIN_CORE, traffic=8, assert_n=start + 20 + step, drain=False)
        probe()
        plan.frame(1, 0x00, expect=0)

    # ring reset against a commit of channel 0, one ring cycle later each time
    for step in range(5, 19):
        level = 0x58 + 8 * (step % 3)
        config = replace_config(TRAFFIC_EDGE, level_lo=level)
        plan.write_channel(0, config, changed_only=False)
        plan.catch_up()
        start = plan.segment.next_n
        window = 30 + 6 * 30
        plan.idle(window)
        plan.wait_core(start + 30, slack=DEADLINE_SLACK)
        plan.frame(1, 0x00, 1, write=True)
        channels, top_now = plan.core_configs()
        plan.record_config(plan.word_of(start + 5), plan.word_of(start + window), [1], channels, top_now)
        plan.reset(DOMAIN_RING, delay=step, drain=False)
        plan.frame(1, 0x02)
        plan.frame(1, 0x00, expect=0)
        probe()

    # readout reset against the write pointer crossing of one event word, one readout cycle later each time
    for step in range(10):
        plan.catch_up()
        start = plan.segment.next_n
        random_edges(plan, 12, 300, start=300)
        plan.wait_core(start + 18, slack=40)
        plan.reset(DOMAIN_RO, delay=step)
        random_edges(plan, 40, 500)

    # core reset against the read pointer crossing, counted from a readout transfer
    for channel in range(m.CHANNELS):
        plan.write_channel(channel, TRAFFIC_EDGE, changed_only=False)
    plan.write_top(replace_top(top, a_en=0), changed_only=False)
    plan.commit()
    for step in range(8):
        plan.catch_up()
        start = plan.segment.next_n
        waves = [Wave(LOW) for _ in range(m.CHANNELS)]
        for channel, wave in enumerate(waves):
            wave.hold(8)
            crossings(wave, Levels(TRAFFIC_EDGE), [300 + 40 * channel])
        lockstep(plan, waves, tail=8 * 70)
        plan.wait_core(start + 6, slack=40)
        plan.op(OP_WAIT_RO_TRANSFER)
        plan.reset(DOMAIN_CORE, delay=step, anchored=True, traffic=0)
        plan.write_top(replace_top(top, a_en=0))
        plan.commit([0])
        plan.frame(1, 0x00, expect=0)

    # core and ring reset together against a commit of channel 0, one core cycle later each time; the
    # commit is lost with the registers, and the channel stays off
    # In the second pass the core reset outlasts the ring reset by about six ring cycles, so the ring side
    # of the handshake leaves reset first and waits for the core. Its steps cover the copy and acknowledge.
    for lengths, steps in (((16, 16, 16), range(12, 40)), ((120, 16, 16), range(22, 61, 3))):
        for step in steps:
            plan.write(1, "MODE", TRAFFIC_EDGE.mode_reg)
            plan.catch_up()
            start = plan.segment.next_n
            plan.idle(20)
            plan.wait_core(start + 20, slack=40)
            plan.frame(1, 0x00, 1, write=True, status_mask=0xFE)
            plan.idle(step + 4)
            plan.reset(DOMAIN_CORE | DOMAIN_RING, lengths=lengths, traffic=8, assert_n=start + 20 + step,
                       drain=False)
            probe()
            plan.frame(1, 0x01)
            plan.frame(1, 0x00, expect=0)

    # Core and ring reset together while the core acknowledges a commit of channel 0, with the ring leaving
    # reset first. The fresh copy that the core reset asks for holds the channel's writes from soon after
    # the ring's release until the copy is done, so a stream of MODE writes in that time reaches the ring
    # register only and the channel stays off. A read goes first, so that the stream starts after the ring
    # side has raised the copy's request. Each frame meets the node in one ring cycle of four, so the stream
    # starts zero to three idle bytes late, and the core reset grows by one cycle with each step.
    def mode_stream(late):
        def frames():
            plan.frame(1, 0x1F)
            for _ in range(late):
                plan.raw(0x00)
            for _ in range(5):
                plan.frame(1, 0x01, TRAFFIC_EDGE.mode_reg, write=True, status_mask=0xFE)
        return frames

    for step in range(16):
        plan.write(1, "MODE", TRAFFIC_EDGE.mode_reg)
        plan.catch_up()
        start = plan.segment.next_n
        plan.idle(20)
        plan.wait_core(start + 20, slack=40)
        plan.frame(1, 0x00, 1, write=True, status_mask=0xFE)
        plan.idle(44)
        plan.reset(DOMAIN_CORE | DOMAIN_RING, lengths=(150 + step, 16, 16), traffic=8, assert_n=start + 60,
                   drain=False, during=mode_stream(step % 4))
        probe()
        plan.frame(1, 0x01)
        plan.frame(1, 0x00, expect=0)

    finish(plan)
    plan.watchdog_us = 900
    return plan



def replace_top(config, **changes):
    from dataclasses import replace
    return replace(config, **changes)


# RUN: LIVE
def live():
    """Level and limit changes during traffic, a level change that would otherwise fire a false crossing,
    timeouts lowered below the words already counted, and timeouts across a change of MODE."""
    plan = Plan("live", seed=21)
    plan.start()
    width = ChannelConfig(mode=m.MODE_WIDTH, pos_en=1, neg_en=1, limit_min=700, limit_max=1200, timeout=1)
    edge = ChannelConfig(**EDGE_BOTH, level_lo=0xA0, level_hi=0xC0, timeout=1)
    top = TopConfig(armed=1, a_en=0b0001, b_en=0, holdoff=3)
    configure(plan, [width, edge, TRAFFIC_EDGE, TRAFFIC_EDGE], top)

    def pulses(words, durations, channel=0, config=width):
        levels = Levels(config)
        waves = [Wave(LOW) for _ in range(m.CHANNELS)]
        for wave in waves:
            wave.hold(8)
        time = 300
        for index in range(words * 256 // 1500):
            duration = durations[index % len(durations)]
            shape(waves[channel], levels, "high_lo", time, time + duration)
            time += duration + 700 + 37 * (index % 5)
        lockstep(plan, waves, tail=8 * max(0, words - len(waves[channel]) // 8))

    durations = [650, 720, 800, 950, 1010, 1100, 1190, 1250, 990, 705]
    # level and limits of channel 0 change while its pulses go on
    plan.write(1, "LEVEL_LO", 0x58)
    plan.write(1, "LIMIT_MIN", 1000)
    pulses(260, durations)
    plan.commit_live(1)
    pulses(220, durations, config=replace_config(width, level_lo=0x58, limit_min=1000))
    # a live level change on a held input: channel 1 sits at 0x80, below the old level and above the new one
    plan.hold(30, [LOW, 0x80, LOW, LOW])
    plan.write_top(replace_top(top, a_en=0b0011))
    plan.write(2, "LEVEL_LO", 0x60)
    plan.write(2, "LEVEL_HI", 0xA0)
    plan.commit([0, 2], quiet="hold")
    plan.hold(30)
    waves = [Wave(LOW), Wave(0x80), Wave(LOW), Wave(LOW)]
    for wave in waves:
        wave.hold(8)
    crossings(waves[1], Levels(plan.nodes[2].channel_config()), [256 * 3 + 100, 256 * 6 + 50])
    lockstep(plan, waves, tail=8 * 10)
    # limit changes on held traffic, and back
    plan.write(3, "MODE", ChannelConfig(mode=m.MODE_WIDTH, pos_en=1).mode_reg)
    plan.write(3, "LIMIT_MAX", 600)
    plan.commit([3], quiet="hold")
    pulses(60, [500, 590, 600, 610, 700], channel=2, config=TRAFFIC_EDGE)
    finish(plan, tail=100)
    lowered_timeouts(plan)
    finish(plan)
    mode_timeouts(plan)
    finish(plan)
    plan.watchdog_us = 300
    return plan


def lowered_timeouts(plan):
    """After all three resets, each channel's timeout restarts at P = 11 of a single rise and counts about 800
    words. A live commit then lowers TIMEOUT below that count, and the one event comes in the first word
    under the new setting. Every input is valid in every word."""
    plan.reset(DOMAIN_CORE | DOMAIN_RO | DOMAIN_RING, recopy_quiet="hold")
    low, high = 0x20, 0xE0
    values = [low] * m.CHANNELS
    plan.hold(4, values)                     # the commit below holds these samples
    timeout = ChannelConfig(mode=m.MODE_TIMEOUT, pos_en=1, neg_en=1, timeout=2000)
    configure(plan, [timeout] * m.CHANNELS, TopConfig(armed=1, a_en=0b0001, holdoff=3), quiet="hold")
    plan.hold(10, values)

    # Channels rise one after another, so that the regions of their live commits stay apart
    spacing = 250
    counted = 800
    lowered = [100, 1, 0, 400]
    first = plan.word_of(plan.segment.next_n)
    steps = [(first + spacing * channel, channel, None) for channel in range(m.CHANNELS)]
    steps += [(first + spacing * channel + counted, channel, lowered[channel]) for channel in range(m.CHANNELS)]
    for word, channel, setting in sorted(steps):
        plan.hold(word - plan.word_of(plan.segment.next_n), values)
        if setting is None:
            values[channel] = high
        else:
            plan.write(channel + 1, "TIMEOUT", setting)
            plan.commit_live(channel + 1)
    plan.hold(3000, values)


def mode_timeouts(plan):
    """After all three resets, channels 0 and 1 restart their timeouts at P = 18 of one upper-level fall, in
    timeout and width mode. A commit in an smp_valid 0 gap of each channel then brings timeout mode on the lower
    level. The old restart must fire neither in the gap nor under the new MODE, since the first valid word
    primes and restarts the timeout, and the lower level is crossed every two words from then on. Channel 0
    later stops on a lower-level fall, and two commits in one gap change its MODE and change it back before
    any valid word, so the timeout stays armed and fires TIMEOUT words after that fall."""
    plan.reset(DOMAIN_CORE | DOMAIN_RO | DOMAIN_RING, recopy_quiet="hold")
    low, high, peak = 0x40, 0x80, 0xC0
    plan.hold(4, [low] * m.CHANNELS)
    upper_timeout = ChannelConfig(mode=m.MODE_TIMEOUT, pos_en=1, neg_en=1, width_level=1, timeout=2000)
    upper_width = ChannelConfig(mode=m.MODE_WIDTH, pos_en=1, neg_en=1, width_level=1, timeout=600)
    lower_timeout = ChannelConfig(mode=m.MODE_TIMEOUT, pos_en=1, neg_en=1, timeout=600)
    configure(plan, [upper_timeout, upper_width, None, None], TopConfig(armed=1, a_en=0b0011, holdoff=3),
              quiet="hold")
    plan.write(2, "MODE", lower_timeout.mode_reg)

    # STIMULUS
    # Both levels rise in word 10. From word 11 on, two words at 0x80 and two at 0x40 take turns, so the upper
    # level falls once, in word 11, and the lower level falls and rises every two words, all at P = 18.
    fall = 11
    last_fall = fall + 1442
    second_commit = 200
    gaps = [[(fall + 1000, fall + 1400), (last_fall + 50, last_fall + 500)], [(fall + 300, fall + 700)], [], []]
    end = last_fall + 700
    first = plan.segment.next_n

    def sample(channel, word):
        if channel > 1 or word < 10 or (channel == 0 and word > last_fall):
            return low
        if word == 10:
            return peak
        return high if (word - fall) % 4 < 2 else low

    for word in range(end):
        idle = [any(start <= word < stop for start, stop in gaps[channel]) for channel in range(m.CHANNELS)]
        plan.put([0 if idle[channel] else 1 for channel in range(m.CHANNELS)],
                 [list(GARBAGE) if idle[channel] else [sample(channel, word)] * m.SAMPLES
                  for channel in range(m.CHANNELS)])

    # COMMITS IN THE GAPS
    plan.commit([2], start=first + gaps[1][0][0])
    plan.write_channel(0, lower_timeout)
    plan.commit([1], start=first + gaps[0][0][0])
    plan.write(1, "MODE", upper_timeout.mode_reg)
    plan.commit([1], start=first + gaps[0][1][0])
    plan.write(1, "MODE", lower_timeout.mode_reg)
    plan.commit([1], start=first + gaps[0][1][0] + second_commit)


RUNS = [workload, limits, slope, overflow, sequence, backpressure, ring, resets, reset_config, sweep, live]


def main(names):
    CASES.mkdir(parents=True, exist_ok=True)
    for build in RUNS:
        if names and build.__name__ not in names:
            continue
        plan = build()
        plan.solve()
        sizes = emit(plan, CASES, COMMAND)
        triggers = sum(len(result.triggers) for result in plan.results)
        words = sum(len(source) for result in plan.results for source in result.attempts)
        print(f"{plan.name}: {sizes['edges']} core edges, {sizes['ops']} ring ops, {triggers} triggers, "
              f"{words} ring words, {sizes['stim_lines']} stimulus lines")


if __name__ == "__main__":
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    main(sys.argv[1:])
