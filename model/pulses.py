"""SiPM pulse and table generator"""

import math
from dataclasses import dataclass, field

import numpy as np

from dpp_model import BINS, CHANNELS, PAGES, ROWS

ARRAY = 16
SIPM_CRYSTALS = 4
PHOTOPEAK_KEV = 511


@dataclass
class Detector:
    rise: float = 0.7
    tail: float = 20.0
    window: int = 16
    photoelectrons_per_kev: float = 8.0
    codes_per_photoelectron: float = 0.6
    spread_near: float = 0.8
    spread_far: float = 2.0
    pedestal: float = 200.0
    pedestal_spread: float = 8.0
    noise: float = 1.5
    attenuation: float = 1.7
    weight_scale: float = 64.0
    variance_floor: float = 0.25
    light_yield: np.ndarray = field(default=None, repr=False)
    time_offset: np.ndarray = field(default=None, repr=False)

    def __post_init__(self):
        rng = np.random.default_rng(20261223)
        if self.light_yield is None:
            self.light_yield = rng.uniform(0.85, 1.15, ARRAY * ARRAY)
        if self.time_offset is None:
            self.time_offset = rng.integers(-24, 25, ARRAY * ARRAY)


# Pulse shape

def pulse_shape(t, rise, tail):
    t = np.asarray(t, dtype=float)
    peak_time = math.log(tail / rise) * tail * rise / (tail - rise)
    peak = math.exp(-peak_time / tail) - math.exp(-peak_time / rise)
    clipped = np.maximum(t, 0.0)
    value = (np.exp(-clipped / tail) - np.exp(-clipped / rise)) / peak
    return np.where(t > 0, value, 0.0)


def window_sum(detector, phase):
    """Window integral of a unit pulse whose first sample comes phase samples after it starts."""
    return float(np.sum(pulse_shape(phase + np.arange(detector.window), detector.rise,
                                    detector.tail)))


def tail_registers(detector, phase=None):
    """TAIL_DECAY and TAIL_GAIN for one pulse shape, averaged over phase unless one is given."""
    decay = round(65536 * math.exp(-1.0 / detector.tail))
    phases = [phase] if phase is not None else (np.arange(64) + 0.5) / 64
    ratios = []
    for p in phases:
        after = float(pulse_shape(p + detector.window, detector.rise, detector.tail))
        ratios.append(after / window_sum(detector, p))
    return decay, round(65536 * float(np.mean(ratios)))


def ref_edge(detector):
    """Ratio of the sample before to the trigger sample, at 16 steps of the second sample."""
    values = []
    for k in range(16):
        t = 1.0 + (k + 1) / 16
        ratio = float(pulse_shape(t - 1, detector.rise, detector.tail)
                      / pulse_shape(t, detector.rise, detector.tail))
        values.append(min(4095, round(4096 * ratio)))
    return values


# Light sharing

def _normal_cdf(x):
    return 0.5 * (1.0 + math.erf(x / math.sqrt(2.0)))


def _axis_fractions(centre, sigma):
    """Light per SiPM column along one axis, with mirror edges at 0 and ARRAY."""
    fractions = []
    for sipm in range(ARRAY // SIPM_CRYSTALS):
        low, high = SIPM_CRYSTALS * sipm, SIPM_CRYSTALS * (sipm + 1)
        total = 0.0
        for image in (centre, -centre, 2 * ARRAY - centre):
            total += _normal_cdf((high - image) / sigma) - _normal_cdf((low - image) / sigma)
        fractions.append(total)
    return np.array(fractions)


def spread(detector, depth):
    return detector.spread_near + (detector.spread_far - detector.spread_near) * depth


def light_fractions(detector, crystal, depth):
    """Fraction of the light on each channel for depth 0 (SiPM face) to 1 (entry face)."""
    row, col = divmod(crystal, ARRAY)
    sigma = spread(detector, depth)
    rows = _axis_fractions(row + 0.5, sigma)
    cols = _axis_fractions(col + 0.5, sigma)
    fractions = np.array([rows[c // 4] * cols[c % 4] for c in range(CHANNELS)])
    return fractions / fractions.sum()


def depth_bin(depth):
    return min(BINS - 1, int(depth * BINS))


def draw_depth(detector, rng):
    """Interaction depth of a gamma entering at depth 1, attenuated on its way down."""
    limit = 1.0 - math.exp(-detector.attenuation)
    travelled = -math.log(1.0 - rng.uniform(0.0, limit)) / detector.attenuation
    return 1.0 - travelled


# Tables

def photopeak_integral(detector, crystal):
    phases = (np.arange(64) + 0.5) / 64
    unit = float(np.mean([window_sum(detector, p) for p in phases]))
    return (detector.photoelectrons_per_kev * PHOTOPEAK_KEV * detector.light_yield[crystal]
            * detector.codes_per_photoelectron * unit)


def make_tables(detector, gain=None, offset=None):
    """Pages of the 21 macros. Optional gain and offset arrays replace the calibration."""
    pages = [[0] * ROWS for _ in range(PAGES)]
    depths_per_bin = 16
    for crystal in range(ARRAY * ARRAY):
        photoelectrons = (detector.photoelectrons_per_kev * PHOTOPEAK_KEV
                          * detector.light_yield[crystal])
        for depth in range(BINS):
            samples = [(depth + (i + 0.5) / depths_per_bin) / BINS for i in range(depths_per_bin)]
            shares = np.array([light_fractions(detector, crystal, z) for z in samples])
            mean_share = shares.mean(axis=0)
            variance = (65536 * mean_share * (1 - mean_share) / photoelectrons
                        + (256 * shares).var(axis=0) + detector.variance_floor)
            means = np.clip(np.floor(256 * mean_share), 0, 255).astype(int)
            weights = np.clip(np.rint(detector.weight_scale / variance), 1, 255).astype(int)
            for c in range(CHANNELS):
                page = 4 * depth + c // 4
                pages[page][crystal] |= (int(weights[c]) << 8 | int(means[c])) << (16 * (c % 4))
            log_term = detector.weight_scale * float(np.sum(np.log(detector.weight_scale / weights)))
            pages[16 + depth][crystal] = log_term

    # shift the log terms to start at zero
    lowest = min(pages[16 + d][a] for d in range(BINS) for a in range(ROWS))
    for d in range(BINS):
        for a in range(ROWS):
            pages[16 + d][a] = min(0xFFFF, round(pages[16 + d][a] - lowest))

    for crystal in range(ARRAY * ARRAY):
        if gain is None:
            g = min(0xFFFF, round(0x8000 * 64 * PHOTOPEAK_KEV / photopeak_integral(detector, crystal)))
        else:
            g = int(gain[crystal])
        o = int(detector.time_offset[crystal] if offset is None else offset[crystal])
        pages[20][crystal] = (o & 0xFFFF) << 16 | g
    return pages


# Gammas and samples

@dataclass
class Gamma:
    arrival: float
    crystal: int
    depth: float
    energy: float


def draw_energy(rng, photopeak_fraction=0.7):
    if rng.uniform() < photopeak_fraction:
        return float(PHOTOPEAK_KEV)
    return float(rng.uniform(150.0, 340.0))


def amplitudes(detector, gamma, rng=None):
    """Peak amplitude per channel in ADC codes; photoelectron counts are Poisson unless rng is None."""
    shares = light_fractions(detector, gamma.crystal, gamma.depth)
    mean = detector.photoelectrons_per_kev * gamma.energy * detector.light_yield[gamma.crystal] * shares
    counts = mean if rng is None else rng.poisson(mean)
    return detector.codes_per_photoelectron * np.asarray(counts, dtype=float)


def render(detector, gammas, length, rng=None, ramp=256):
    """ADC samples, shape (length, 16). The pedestal rises slowly from 0 over the first samples."""
    local = rng if rng is not None else np.random.default_rng(0)
    pedestals = detector.pedestal + local.uniform(-1, 1, CHANNELS) * detector.pedestal_spread
    level = np.minimum(np.arange(length) / ramp, 1.0)[:, None] * pedestals[None, :]
    signal = np.array(level, dtype=float)
    times = np.arange(length, dtype=float)
    for gamma in gammas:
        start = max(0, int(math.floor(gamma.arrival)))
        stop = min(length, start + int(12 * detector.tail) + 8)
        shape = pulse_shape(times[start:stop] - gamma.arrival, detector.rise, detector.tail)
        signal[start:stop] += shape[:, None] * amplitudes(detector, gamma, rng)[None, :]
    if rng is not None and detector.noise > 0:
        signal += rng.normal(0.0, detector.noise, signal.shape)
    return np.clip(np.rint(signal), 0, 4095).astype(int)


def poisson_arrivals(rng, rate, start, stop):
    """Arrival times with a mean of rate per sample between start and stop."""
    times = []
    t = start
    while True:
        t += rng.exponential(1.0 / rate)
        if t >= stop:
            return times
        times.append(t)


def standard_settings(detector, emin, tail_phase=None):
    decay, gain = tail_registers(detector, tail_phase)
    writes = [(0x003, detector.window), (0x004, 4), (0x005, emin)]
    writes += [(0x010 + c, 64) for c in range(CHANNELS)]
    writes += [(0x020 + c, decay) for c in range(CHANNELS)]
    writes += [(0x030 + c, gain) for c in range(CHANNELS)]
    writes += [(0x040 + k, value) for k, value in enumerate(ref_edge(detector))]
    writes += [(0x00C, 1), (0x001, 1)]
    return writes
