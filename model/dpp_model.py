"""Irkutskel-DPP reference model"""

import copy
from collections import deque
from dataclasses import dataclass, field

CHANNELS = 16
BINS = 4
CRYSTALS = 256
PAGES = 21
ROWS = 256

SEARCH_PAGES = 20
LOG_PAGE = 16
CALIBRATION_PAGE = 20

ARRIVAL_CYCLES = 14
SEQUENCER_CYCLES = 54
TAKE_TO_WORD_CYCLES = 61
QUEUE_DEPTH = 4
CYCLES_PER_SAMPLE = 2

SETTINGS_END = (0xFFF, 0xFFFFFFFF)


def clamp(value, low, high):
    return max(low, min(high, value))


def sat(value, bits):
    return min(value, (1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Settings registers

@dataclass
class Settings:
    run: int = 0
    window: int = 32
    bl_shift: int = 4
    emin: int = 0
    thresh: list = field(default_factory=lambda: [64] * CHANNELS)
    tail_decay: list = field(default_factory=lambda: [0] * CHANNELS)
    tail_gain: list = field(default_factory=lambda: [0] * CHANNELS)
    ref_edge: list = field(default_factory=lambda: [256 * k + 255 for k in range(16)])

    def write(self, address, data):
        if address == 0x001:
            self.run = data & 1
        elif address == 0x003:
            self.window = max(4, data & 0x3F)
        elif address == 0x004:
            self.bl_shift = data & 0x7
        elif address == 0x005:
            self.emin = data & 0x3FFFFF
        elif 0x010 <= address < 0x020:
            self.thresh[address - 0x010] = data & 0xFFF
        elif 0x020 <= address < 0x030:
            self.tail_decay[address - 0x020] = data & 0xFFFF
        elif 0x030 <= address < 0x040:
            self.tail_gain[address - 0x030] = data & 0xFFFF
        elif 0x040 <= address < 0x050:
            self.ref_edge[address - 0x040] = data & 0xFFF

    @classmethod
    def from_writes(cls, writes):
        settings = cls()
        for address, data in writes:
            settings.write(address, data)
        return settings


# File formats

def format_settings(writes):
    lines = [f"{address:03X}_{data:08X}" for address, data in writes]
    lines.append(f"{SETTINGS_END[0]:03X}_{SETTINGS_END[1]:08X}")
    return "\n".join(lines) + "\n"


def parse_settings(text):
    writes = []
    for line in text.split():
        address, data = (int(part, 16) for part in line.split("_"))
        if (address, data) == SETTINGS_END:
            return writes
        writes.append((address, data))
    raise ValueError("settings list has no end marker")


def format_tables(pages):
    return "".join(f"{pages[page][row]:016X}\n" for page in range(PAGES) for row in range(ROWS))


def parse_tables(text):
    values = [int(token, 16) for token in text.split()]
    if len(values) != PAGES * ROWS:
        raise ValueError(f"tables hold {len(values)} rows, not {PAGES * ROWS}")
    return [values[page * ROWS:(page + 1) * ROWS] for page in range(PAGES)]


def format_adc(samples):
    lines = []
    for sample in samples:
        bus = 0
        for channel in range(CHANNELS):
            bus |= (int(sample[channel]) & 0xFFF) << (12 * channel)
        lines.append(f"{bus:048X}")
    return "\n".join(lines) + "\n"


def parse_adc(text):
    samples = []
    for token in text.split():
        bus = int(token, 16)
        samples.append([(bus >> (12 * channel)) & 0xFFF for channel in range(CHANNELS)])
    return samples


def format_expect(words):
    return "".join(f"{value:016X}\n" for value in [len(words)] + list(words))


def parse_expect(text):
    values = [int(token, 16) for token in text.split()]
    if len(values) != values[0] + 1:
        raise ValueError("event count does not match the number of words")
    return values[1:]


# Reciprocal, normalization and centroid

SEED = [min(0xFFFF, (1 << 31) // (0x8000 + 512 * i + 256)) for i in range(64)]


def reciprocal(energy):
    k = energy.bit_length() - 1
    mantissa = ((energy << 21) >> k) >> 6
    y0 = SEED[(mantissa >> 9) & 0x3F]
    d = (1 << 32) - mantissa * y0
    return min(0xFFFF, (y0 * d) >> 31), k


def normalize(channel_energies, energy):
    r, k = reciprocal(energy)
    return [min(255, (((e << 10) >> k) * (r >> 7)) >> 11) for e in channel_energies]


def centroid(normalized):
    col_sum = sum(n * (8 * (c % 4) + 3) for c, n in enumerate(normalized))
    row_sum = sum(n * (8 * (c // 4) + 3) for c, n in enumerate(normalized))
    return min(15, row_sum >> 9), min(15, col_sum >> 9)


def fine_phase(a, b, ref_edge):
    f = 0
    for step in (8, 4, 2, 1):
        if ref_edge[f + step - 1] * b <= a * 4096:
            f += step
    return f


# Positioner

def scores(pages, normalized, address):
    result = []
    for depth in range(BINS):
        total = pages[LOG_PAGE + depth][address] & 0xFFFF
        for c, n in enumerate(normalized):
            word = pages[4 * depth + c // 4][address] >> (16 * (c % 4))
            mean = word & 0xFF
            weight = (word >> 8) & 0xFF
            total += weight * min(abs(n - mean), 63) ** 2
        result.append(total)
    return result


def search(pages, normalized, start_row, start_col):
    """Return (crystal, depth, score, addresses read)."""
    centre_row, centre_col = start_row, start_col
    best = None
    reads = []
    for step, stride in enumerate((4, 2, 1)):
        step_best = None
        for k in range(9):
            if step > 0 and k == 4:
                continue
            row = clamp(centre_row + stride * (k // 3 - 1), 0, 15)
            col = clamp(centre_col + stride * (k % 3 - 1), 0, 15)
            address = 16 * row + col
            reads.append(address)
            for depth, score in enumerate(scores(pages, normalized, address)):
                key = (score, depth, k)
                if step_best is None or key < step_best[0]:
                    step_best = (key, address)

        # keep the centre on a tie
        if best is None or step_best[0][0] < best[0]:
            best = (step_best[0][0], step_best[0][1], step_best[1])
        centre_row, centre_col = best[2] >> 4, best[2] & 15
    score, depth, address = best
    return address, depth, score, reads


# Formatter

def event_word(queued, depth, crystal, energy, time, score, calibration):
    gain = calibration & 0xFFFF
    offset = signed(calibration >> 16, 16)
    energy_field = sat((energy * gain) >> 21, 16)
    time_field = (time + offset) & 0xFFFFFF
    score_field = sat(score >> 8, 13)
    return ((queued & 1) << 63 | depth << 61 | crystal << 53 | energy_field << 37
            | time_field << 13 | score_field)


def decode_word(word):
    return {
        "queued": word >> 63,
        "depth": (word >> 61) & 3,
        "crystal": (word >> 53) & 0xFF,
        "energy": (word >> 37) & 0xFFFF,
        "time": (word >> 13) & 0xFFFFFF,
        "score": word & 0x1FFF,
    }


# Channel front ends and event builder

@dataclass
class Window:
    first: int
    last: int
    trigger: int
    phase: int
    integrals: list
    tail_sums: list
    channel_energies: list


class FrontEnd:
    """Channel front ends and the common window, one valid sample per step."""

    def __init__(self, settings):
        self.settings = settings
        self.baseline = [0] * CHANNELS
        self.tail = [0] * CHANNELS
        self.integral = [0] * CHANNELS
        self.tail_sum = [0] * CHANNELS
        self.previous_signal = [0] * CHANNELS
        self.was_open = False
        self.remaining = 0
        self.first = self.trigger = self.phase = 0
        self.count = 0

    def skip(self, first_of_test):
        """Count a sample that arrives while a self-test runs. The front ends ignore it."""
        if first_of_test:
            self.remaining = 0
            self.was_open = False
        self.count += 1

    def step(self, sample):
        """Take one sample; return the Window that it closes, or None."""
        settings = self.settings
        n = self.count
        self.count += 1
        signal = [sample[c] - (self.baseline[c] >> 4) for c in range(CHANNELS)]
        triggered = [signal[c] > settings.thresh[c] for c in range(CHANNELS)]

        # open a window
        if self.remaining == 0 and settings.run and any(triggered):
            self.remaining = settings.window
            self.first = n
            self.trigger = triggered.index(True)
            a = clamp(self.previous_signal[self.trigger], 0, 4095)
            b = clamp(signal[self.trigger], 0, 4095)
            self.phase = fine_phase(a, b, settings.ref_edge)
        is_open = self.remaining > 0

        # update baselines
        for c in range(CHANNELS):
            if not self.was_open and signal[c] <= settings.thresh[c]:
                difference = 16 * sample[c] - self.baseline[c]
                self.baseline[c] += difference >> settings.bl_shift

        # integrate and decay the tails
        for c in range(CHANNELS):
            if is_open:
                if n == self.first:
                    self.integral[c] = signal[c]
                    self.tail_sum[c] = self.tail[c]
                else:
                    self.integral[c] += signal[c]
                    self.tail_sum[c] += self.tail[c]
            self.tail[c] = (self.tail[c] * settings.tail_decay[c]) >> 16

        # close the window and add each pulse's own tail
        window = None
        if is_open and self.remaining == 1:
            energies = [clamp(self.integral[c] - (self.tail_sum[c] >> 8), 0, (1 << 18) - 1)
                        for c in range(CHANNELS)]
            for c in range(CHANNELS):
                added = (energies[c] * settings.tail_gain[c]) >> 8
                self.tail[c] = sat(self.tail[c] + added, 24)
            window = Window(self.first, n, self.trigger, self.phase, list(self.integral),
                            list(self.tail_sum), energies)

        self.previous_signal = signal
        self.was_open = is_open
        if is_open:
            self.remaining -= 1
        return window


@dataclass
class SelfTest:
    """A self-test from sample `first` to the sample before `end`. CTRL.run is
    cleared at its end and set again before sample `rerun`, if given."""
    first: int
    end: int
    rerun: int = None


def build_windows(settings, samples, self_tests=()):
    for test in self_tests:
        if test.end <= test.first or (test.rerun is not None and test.rerun < test.end):
            raise ValueError(f"self-test {test} is out of order")

    # the tests change CTRL.run, so work on a copy
    if self_tests:
        settings = copy.deepcopy(settings)
    front_end = FrontEnd(settings)
    windows = []
    for n, sample in enumerate(samples):
        for test in self_tests:
            if n == test.end:
                settings.run = 0
            if n == test.rerun:
                settings.run = 1
        running = [test for test in self_tests if test.first <= n < test.end]
        if running:
            front_end.skip(n == running[0].first)
            continue
        window = front_end.step(sample)
        if window is not None:
            windows.append(window)
    return windows


@dataclass
class Event:
    window: Window
    energy: int
    time: int
    normalized: list = None
    start: tuple = None
    arrival: int = 0
    outcome: str = "sent"
    queued: int = 0
    take: int = None
    output: int = None
    crystal: int = None
    depth: int = None
    score: int = None
    reads: list = None
    word: int = None


def schedule(events):
    """Assign take cycles, queued flags and drops to events in arrival order."""
    waiting = deque()
    free_at = None

    def take_head():
        nonlocal free_at
        event = waiting.popleft()
        event.take = event.arrival if free_at is None else max(event.arrival, free_at)
        event.output = event.take + TAKE_TO_WORD_CYCLES
        free_at = event.take + SEQUENCER_CYCLES

    for event in events:
        # retire the takes of earlier cycles
        while waiting and (free_at is None or max(waiting[0].arrival, free_at) < event.arrival):
            take_head()

        # the level is seen before a take in the same cycle
        if len(waiting) >= QUEUE_DEPTH:
            event.outcome = "dropped"
            continue
        idle = free_at is None or free_at <= event.arrival
        event.queued = 0 if not waiting and idle else 1
        waiting.append(event)
    while waiting:
        take_head()


@dataclass
class Result:
    windows: list
    events: list
    sent: list
    low_energy: int
    dropped: int
    flushed: int = 0

    @property
    def words(self):
        return [event.word for event in self.sent]


def run(settings, pages, samples, self_tests=()):
    windows = build_windows(settings, samples, self_tests)
    threshold = max(settings.emin, 1)
    events = []
    low_energy = 0
    for window in windows:
        energy = sum(window.channel_energies)
        if energy < threshold:
            low_energy += 1
            continue
        time = (16 * (window.first & 0xFFFFF) - window.phase) & 0xFFFFFF
        event = Event(window, energy, time)
        event.arrival = CYCLES_PER_SAMPLE * window.last + ARRIVAL_CYCLES
        events.append(event)

    # a test flushes the events on their way to the queue
    for event in events:
        for test in self_tests:
            if CYCLES_PER_SAMPLE * test.first <= event.arrival < CYCLES_PER_SAMPLE * test.end:
                event.outcome = "flushed"
    schedule([event for event in events if event.outcome != "flushed"])

    # The block starts a test only while the sequencer and the formatter are idle, so
    # the caller must place each test there.
    for event in events:
        for test in self_tests:
            if event.outcome == "sent" and event.take <= CYCLES_PER_SAMPLE * test.first < event.output:
                raise ValueError(f"self-test at sample {test.first} starts while an event is searched")

    sent = []
    for event in events:
        if event.outcome != "sent":
            continue
        event.normalized = normalize(event.window.channel_energies, event.energy)
        event.start = centroid(event.normalized)
        event.crystal, event.depth, event.score, event.reads = search(
            pages, event.normalized, *event.start)
        event.word = event_word(event.queued, event.depth, event.crystal, event.energy,
                                event.time, event.score,
                                pages[CALIBRATION_PAGE][event.crystal] & 0xFFFFFFFF)
        sent.append(event)
    dropped = sum(1 for event in events if event.outcome == "dropped")
    flushed = sum(1 for event in events if event.outcome == "flushed")
    return Result(windows, events, sent, low_energy, dropped, flushed)


def run_case(directory):
    from pathlib import Path
    directory = Path(directory)
    settings = Settings.from_writes(parse_settings((directory / "settings.hex").read_text()))
    pages = parse_tables((directory / "tables.hex").read_text())
    samples = parse_adc((directory / "adc.hex").read_text())
    return run(settings, pages, samples)


if __name__ == "__main__":
    import sys
    for case in sys.argv[1:]:
        result = run_case(case)
        expected = parse_expect((open(f"{case}/expect.hex")).read())
        status = "match" if result.words == expected else "MISMATCH"
        print(f"{case}: {len(result.sent)} events, {result.dropped} dropped, "
              f"{result.low_energy} below EMIN, {status}")
        if status != "match":
            sys.exit(1)
