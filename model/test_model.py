"""Reference model checks"""

import sys
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dpp_model as model
import pulses
from gen_cases import CASES

# Every check below is a plain function that raises AssertionError. Each test runs
# it once on the right input and once on a deliberately wrong one, which must fail.


def must_fail(check, *arguments):
    with pytest.raises(AssertionError):
        check(*arguments)


# Seed table

def check_seed_table(seed):
    assert len(seed) == 64
    assert seed[0] == 65027
    assert seed[32] == 43464
    assert seed[63] == 32896
    assert all(a > b for a, b in zip(seed, seed[1:]))


def test_seed_table():
    check_seed_table(model.SEED)
    must_fail(check_seed_table, [min(0xFFFF, (1 << 31) // (0x8000 + 512 * i)) for i in range(64)])


# Reciprocal and normalization

RECIPROCALS = [
    # energy, k, R: E = 1 gives m = 0x8000, y0 = 65027, d = 2164162560
    (1, 0, 65532),
    # E = 0x30000 gives m = 0xC000, seed index 32, y0 = 43464, d = 2158624768
    (0x30000, 17, 43689),
    # E = 1000 gives m = 0xFA00, seed index 61, y0 = 33420, d = 2156087296
    (1000, 9, 33553),
]


def check_reciprocal(reciprocal, cases):
    for energy, k, r in cases:
        assert reciprocal(energy) == (r, k), energy


def test_reciprocal():
    check_reciprocal(model.reciprocal, RECIPROCALS)
    must_fail(check_reciprocal, model.reciprocal, [(0x30000, 17, 43690)])


def check_normalize(normalize):
    assert normalize([0x10000, 0x20000], 0x30000) == [85, 170]
    single = [0] * 16
    single[5] = 1000
    assert normalize(single, 1000)[5] == 255


def test_normalize():
    check_normalize(model.normalize)
    must_fail(check_normalize, lambda energies, total: [256 * e // total for e in energies])


# Centroid

def check_centroid(centroid):
    single = [0] * 16
    single[5] = 255
    assert centroid(single) == (5, 5)
    corner = [0] * 16
    corner[15] = 255
    assert centroid(corner) == (13, 13)
    assert centroid([16] * 16) == (7, 7)


def test_centroid():
    check_centroid(model.centroid)
    must_fail(check_centroid, lambda normalized: model.centroid(normalized[::-1]))


# Leading-edge fit

def check_fine_phase(fine_phase):
    reference = [256 * k + 255 for k in range(16)]
    assert fine_phase(100, 200, reference) == 8
    assert fine_phase(15, 98, reference) == 2
    assert fine_phase(0, 500, reference) == 0
    assert fine_phase(300, 300, reference) == 15


def test_fine_phase():
    check_fine_phase(model.fine_phase)
    must_fail(check_fine_phase, lambda a, b, reference: model.fine_phase(a, b, reference) & 7)


# Front end by hand

def hand_settings():
    settings = model.Settings(run=1, window=4)
    settings.tail_decay[0] = 0x8000
    settings.tail_gain[0] = 0x2000
    return settings


HAND_SAMPLES = [16, 16, 16, 100, 80, 60, 40, 90, 50, 30, 10, 0, 0]


def check_front_end(settings, channel_samples):
    front_end = model.FrontEnd(settings)
    windows = []
    baselines = []
    for x in channel_samples:
        window = front_end.step([x] + [0] * 15)
        baselines.append(front_end.baseline[0])
        if window is not None:
            windows.append(window)

    # baseline follows the flat start, then holds through both windows
    assert baselines[:3] == [16, 31, 45]
    assert baselines[3:12] == [45] * 9

    # the negative step shifts arithmetically: (0 - 45) >> 4 is -3
    assert baselines[12] == 42

    first, second = windows
    assert (first.first, first.last, first.phase) == (3, 6, 2)
    assert first.integrals[0] == 272 and first.tail_sums[0] == 0
    assert first.channel_energies[0] == 272

    # tail 272 * 0x2000 >> 8 = 8704, halved every sample
    assert (second.first, second.last, second.phase) == (7, 10, 6)
    assert second.integrals[0] == 172
    assert second.tail_sums[0] == 8704 + 4352 + 2176 + 1088
    assert second.channel_energies[0] == 172 - (16320 >> 8)
    assert front_end.tail[0] == ((544 + (109 * 0x2000 >> 8)) >> 1) >> 1


def test_front_end():
    check_front_end(hand_settings(), HAND_SAMPLES)
    wrong = hand_settings()
    wrong.tail_gain[0] = 0x1000
    must_fail(check_front_end, wrong, HAND_SAMPLES)


def test_event_time():
    settings = hand_settings()
    result = model.run(settings, [[0] * 256 for _ in range(21)],
                       [[x] + [0] * 15 for x in HAND_SAMPLES])
    assert [event.time for event in result.events] == [16 * 3 - 2, 16 * 7 - 6]


# Event time across self-tests

def self_test_samples():
    """A pulse on channel 0 every 300 samples from sample 100, on a zero pedestal."""
    samples = [[0] * 16 for _ in range(3000)]
    for first in range(100, 3000, 300):
        for j, x in enumerate((400, 300, 200, 100)):
            samples[first + j][0] = x
    return samples


# The first test abandons the window of the pulse at 700 and ignores those at 1000 and
# 1300; the second ignores those at 1900 and 2200.
SELF_TESTS = [model.SelfTest(702, 1500, rerun=1550), model.SelfTest(1801, 2300, rerun=2400)]


def check_self_test_times(result):
    firsts = [100, 400, 1600, 2500, 2800]
    assert [window.first for window in result.windows] == firsts
    assert [event.time for event in result.sent] == [16 * n for n in firsts]
    assert result.flushed == 0


def test_self_test_times(monkeypatch):
    settings = model.Settings(run=1, window=4)
    pages = [[0] * 256 for _ in range(21)]
    result = model.run(settings, pages, self_test_samples(), SELF_TESTS)
    check_self_test_times(result)
    assert settings.run == 1

    # each window keeps the time that it has in a run without the tests
    alone = {event.window.first: event.time for event in model.run(settings, pages, self_test_samples()).sent}
    assert [event.time for event in result.sent] == [alone[event.window.first] for event in result.sent]

    # a count held during each test, as before, gives late times
    class HeldCount(model.FrontEnd):
        def skip(self, first_of_test):
            super().skip(first_of_test)
            self.count -= 1

    monkeypatch.setattr(model, "FrontEnd", HeldCount)
    must_fail(check_self_test_times, model.run(settings, pages, self_test_samples(), SELF_TESTS))


def test_self_test_flush():
    settings = model.Settings(run=1, window=4)
    pages = [[0] * 256 for _ in range(21)]

    # the window of the pulse at 400 closes at 403 and reaches the queue at cycle 820
    result = model.run(settings, pages, self_test_samples(), [model.SelfTest(405, 500)])
    assert [event.outcome for event in result.events] == ["sent", "flushed"]
    assert result.flushed == 1
    assert [event.window.first for event in result.sent] == [100]
    must_fail(check_self_test_times, result)

    # a test must not start while an event is searched
    with pytest.raises(ValueError):
        model.run(settings, pages, self_test_samples(), [model.SelfTest(415, 500)])


# Search by hand

def landscape_pages(log_terms):
    """Pages with zero weights, so that each score is the log term alone."""
    pages = [[0] * 256 for _ in range(21)]
    for depth in range(4):
        for address in range(256):
            pages[16 + depth][address] = log_terms(depth, address >> 4, address & 15)
    return pages


def distance_pages(depth, row, col):
    return 10 * (abs(row - 9) + abs(col - 12)) if depth == 0 else 1000


def flat_pages(depth, row, col):
    return 50


def check_search(search):
    # stride 4 ties (7, 11) and (11, 11): the lower k wins; stride 2 ties (9, 11)
    # and (9, 13): the lower k wins again; stride 1 reaches (9, 12)
    assert search(landscape_pages(distance_pages), [0] * 16, 7, 7)[:3] == (156, 0, 0)

    # on a flat landscape step 1 takes k = 0 in bin 0 and the centre then stays
    assert search(landscape_pages(flat_pages), [0] * 16, 7, 7)[:3] == (0x33, 0, 50)

    # clamped candidates repeat and are read again
    reads = search(landscape_pages(flat_pages), [0] * 16, 0, 0)[3]
    assert reads[:9] == [0, 0, 4, 0, 0, 4, 64, 64, 68]
    assert len(reads) == 25


def search_without_centre_rule(pages, normalized, row, col):
    centre = (row, col)
    best = None
    for step, stride in enumerate((4, 2, 1)):
        step_best = None
        for k in range(9):
            if step and k == 4:
                continue
            r = model.clamp(centre[0] + stride * (k // 3 - 1), 0, 15)
            c = model.clamp(centre[1] + stride * (k % 3 - 1), 0, 15)
            for depth, score in enumerate(model.scores(pages, normalized, 16 * r + c)):
                if step_best is None or (score, depth, k) < step_best[0]:
                    step_best = ((score, depth, k), 16 * r + c)
        best = (step_best[1], step_best[0][1], step_best[0][0])
        centre = divmod(best[0], 16)
    return best + ([0] * 25,)


def test_search():
    check_search(model.search)
    must_fail(check_search, search_without_centre_rule)


def test_scores_use_weights_and_means():
    pages = [[0] * 256 for _ in range(21)]
    # channel 6 is in macro 1 at field 2: mean 100, weight 3; log term 7 in bin 2
    pages[4 * 2 + 1][0x42] = (3 << 8 | 100) << 32
    pages[16 + 2][0x42] = 7
    normalized = [0] * 16
    normalized[6] = 90
    # an error of 10 squares to 100; the error is limited to 63 before the square
    assert model.scores(pages, normalized, 0x42) == [0, 0, 7 + 3 * 100, 0]
    normalized[6] = 200
    assert model.scores(pages, normalized, 0x42) == [0, 0, 7 + 3 * 63 * 63, 0]


# Event word

def check_event_word(event_word):
    calibration = ((-0x10) & 0xFFFF) << 16 | 0x8000
    assert event_word(1, 2, 0xAB, 0x30000, 0x100, 0x12345, calibration) == 0xD5618000001E0123
    assert model.decode_word(event_word(0, 0, 0, 0x3FFFFF, 0, 1 << 28, 0xFFFF)) == {
        "queued": 0, "depth": 0, "crystal": 0, "energy": 0xFFFF, "time": 0, "score": 0x1FFF}
    assert model.decode_word(event_word(0, 3, 255, 64, 5, 0, 0x80008000))["time"] == 0xFF8005


def test_event_word():
    check_event_word(model.event_word)
    must_fail(check_event_word,
              lambda q, d, a, e, t, s, cal: model.event_word(q, d, a, e, t, s, cal & 0xFFFF))


# Queue

def check_schedule(schedule, arrivals, dropped, queued, takes):
    events = [SimpleNamespace(arrival=a, outcome="sent", queued=0, take=None, output=None)
              for a in arrivals]
    schedule(events)
    assert [i for i, e in enumerate(events) if e.outcome == "dropped"] == dropped
    assert [i for i, e in enumerate(events) if e.outcome != "dropped" and e.queued] == queued
    assert [e.take for e in events if e.outcome != "dropped"] == takes


STRIDE_28 = ([28 * i for i in range(11)], [9], [1, 2, 3, 4, 5, 6, 7, 8, 10],
             [0, 54, 108, 162, 216, 270, 324, 378, 432, 486])


def test_schedule():
    check_schedule(model.schedule, *STRIDE_28)

    # an arrival in the cycle the sequencer frees finds it idle
    check_schedule(model.schedule, [0, 54, 108], [], [], [0, 54, 108])
    check_schedule(model.schedule, [0, 52, 108], [], [1], [0, 54, 108])
    arrivals, dropped, queued, takes = STRIDE_28
    must_fail(check_schedule, model.schedule, arrivals, [8], queued, takes)


# Pile-up of three pulses one window apart

def pileup_result(tail_gain=None):
    detector = pulses.Detector(window=16, tail=16.0, noise=0.0)
    first = 384.5
    gammas = [pulses.Gamma(first + 16 * i, 0x56, 0.3, 511.0) for i in range(3)]
    gammas.append(pulses.Gamma(first + 400, 0x56, 0.3, 511.0))
    samples = pulses.render(detector, gammas, 1200, None)
    writes = pulses.standard_settings(detector, 2000, tail_phase=0.5)
    if tail_gain is not None:
        writes += [(0x030 + c, tail_gain) for c in range(16)]
    settings = model.Settings.from_writes(writes)
    return model.run(settings, pulses.make_tables(detector), samples.tolist())


def check_pileup(result):
    assert len(result.sent) == 4
    third, isolated = result.sent[2], result.sent[3]
    assert abs(third.energy - isolated.energy) <= 0.0025 * isolated.energy
    peak = int(np.argmax(isolated.window.integrals))
    assert third.window.integrals[peak] > 1.4 * isolated.window.integrals[peak]


def test_pileup():
    check_pileup(pileup_result())
    must_fail(check_pileup, pileup_result(tail_gain=0))


# Search finds the generating crystal

def clean_result(pages_transform=None):
    detector = pulses.Detector()
    rng = np.random.default_rng(11)
    gammas = [pulses.Gamma(400 + 100 * i + rng.uniform(), int(rng.integers(256)),
                           pulses.draw_depth(detector, rng), 511.0) for i in range(150)]
    samples = pulses.render(detector, gammas, 400 + 100 * len(gammas) + 200, rng)
    pages = pulses.make_tables(detector)
    if pages_transform is not None:
        pages = pages_transform(pages)
    settings = model.Settings.from_writes(pulses.standard_settings(detector, 2000))
    return gammas, model.run(settings, pages, samples.tolist())


def transpose_crystals(pages):
    return [[page[16 * (a & 15) + (a >> 4)] for a in range(256)] for page in pages]


def check_positions(gammas, result):
    assert len(result.sent) == len(gammas)
    found = sum(1 for gamma, event in zip(gammas, result.sent) if event.crystal == gamma.crystal)
    print(f"{found} of {len(gammas)} events at the generating crystal")
    assert found >= 0.85 * len(gammas)


def test_positions():
    check_positions(*clean_result())
    must_fail(check_positions, *clean_result(transpose_crystals))


# Committed cases against the model

CASE_NAMES = ["workload", "edges", "pileup", "queue", "calib", "trigger"]


def check_case(directory, expected):
    result = model.run_case(directory)
    assert result.words == expected
    counts = [int(line, 16) for line in (directory / "counts.hex").read_text().split()]
    assert counts == [len(result.sent), result.dropped, result.low_energy]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files(name):
    directory = CASES / name
    expected = model.parse_expect((directory / "expect.hex").read_text())
    check_case(directory, expected)
    if name == "pileup":
        corrupted = list(expected)
        corrupted[1] ^= 1 << 37
        must_fail(check_case, directory, corrupted)


# Every channel is the trigger channel

def check_trigger_channels(events):
    counts = [0] * model.CHANNELS
    phases = [set() for _ in range(model.CHANNELS)]
    for event in events:
        counts[event.window.trigger] += 1
        phases[event.window.trigger].add(event.window.phase)
    for channel in range(model.CHANNELS):
        assert counts[channel] >= 6, f"channel {channel} triggers {counts[channel]} sent events"
        assert len(phases[channel]) >= 4, f"channel {channel} gives phases {sorted(phases[channel])}"
    assert set().union(*phases) == set(range(16))


def test_trigger_channels():
    result = model.run_case(CASES / "trigger")
    check_trigger_channels(result.sent)
    must_fail(check_trigger_channels, [event for event in result.sent if event.window.trigger != 15])
    must_fail(check_trigger_channels, model.run_case(CASES / "edges").sent)


def test_file_formats():
    writes = [(0x003, 16), (0x001, 1)]
    text = model.format_settings(writes)
    assert text == "003_00000010\n001_00000001\nFFF_FFFFFFFF\n"
    assert model.parse_settings(text) == writes
    sample = list(range(0x100, 0x110))
    line = model.format_adc([sample]).strip()
    assert len(line) == 48 and line.startswith("10F10E") and line.endswith("101100")
    assert model.parse_adc(line) == [sample]
    with pytest.raises(ValueError):
        model.parse_settings("003_00000010\n")
