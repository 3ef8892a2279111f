#!/usr/bin/env python3
# ============================================================
#  dlu_model.py   Bit-exact reference model of the DLU
# ============================================================

import math
from fractions import Fraction
from functools import lru_cache


# ------------------------------------------------------------
#  Interpolator coefficients
# ------------------------------------------------------------

PHASES = 64
TAPS = 4


def catmull_rom_weights(u):
    return (
        (-u**3 + 2 * u**2 - u) / 2,
        (3 * u**3 - 5 * u**2 + 2) / 2,
        (-3 * u**3 + 4 * u**2 + u) / 2,
        (u**3 - u**2) / 2,
    )


@lru_cache(maxsize=None)
def coefficients(phase):
    u = Fraction(phase, PHASES)
    return tuple(math.floor(64 * w + Fraction(1, 2)) for w in catmull_rom_weights(u))


# ------------------------------------------------------------
#  Formats and limits
# ------------------------------------------------------------

BEATS = 97
SUBFRAMES = 3
BINS = 128
BEATS_PER_SUBFRAME = 32
HYPOTHESES = 1024
Y_MAX = 73727

FLAG_EDGE = 1 << 56
FLAG_LENGTH = 1 << 57
FLAG_ZERO_NOISE = 1 << 58
FLAG_ABORTED = 1 << 59

# Release 1.1: bits 63:60 count the result beats taken since the end of
# the last core reset, modulo 16.
SEQUENCE_SHIFT = 60
SEQUENCE_MODULO = 16
SEQUENCE_MASK = (SEQUENCE_MODULO - 1) << SEQUENCE_SHIFT

# Release 2.2: bit 55 carries the configuration copy of the detection.
CONFIG_SHIFT = 55
CONFIG_MASK = 1 << CONFIG_SHIFT

RATIO_ONE = 0x10000


# ------------------------------------------------------------
#  Ring register
# ------------------------------------------------------------

class Config:
    def __init__(self, ratios=(RATIO_ONE,) * SUBFRAMES, h_lo=0, h_hi=HYPOTHESES - 1):
        self.ratios = tuple(ratios)
        self.h_lo = h_lo
        self.h_hi = h_hi
        assert len(self.ratios) == SUBFRAMES
        assert all(0 <= r < 1 << 20 for r in self.ratios)
        assert 0 <= h_lo < HYPOTHESES and 0 <= h_hi < HYPOTHESES

    @property
    def h_last(self):
        return self.h_hi if self.h_hi >= self.h_lo else self.h_lo

    def sweep(self):
        return range(self.h_lo, self.h_last + 1)

    def pack(self):
        value = 0
        for s, ratio in enumerate(self.ratios):
            value |= ratio << (20 * s)
        return value | (self.h_lo << 60) | (self.h_hi << 70)

    @classmethod
    def unpack(cls, value):
        assert 0 <= value < 1 << 80
        ratios = [(value >> (20 * s)) & 0xFFFFF for s in range(SUBFRAMES)]
        return cls(ratios, (value >> 60) & 0x3FF, (value >> 70) & 0x3FF)

    def __eq__(self, other):
        return isinstance(other, Config) and self.pack() == other.pack()

    def __repr__(self):
        ratios = ", ".join(f"0x{r:05X}" for r in self.ratios)
        return f"Config(({ratios}), h_lo={self.h_lo}, h_hi={self.h_hi})"


RESET_CONFIG = Config()
RESET_VALUE = RESET_CONFIG.pack()


# ------------------------------------------------------------
#  Header and beats
# ------------------------------------------------------------

def parse_header(beat):
    noise = tuple((beat >> (16 * s)) & 0xFFFF for s in range(SUBFRAMES))
    return noise, (beat >> 48) & 0x3FF, (beat >> 58) & 0x3F


def make_header(noise, range_index, angle):
    value = 0
    for s, n in enumerate(noise):
        assert 0 <= n <= 0xFFFF
        value |= n << (16 * s)
    assert 0 <= range_index < 1 << 10 and 0 <= angle < 1 << 6
    return value | (range_index << 48) | (angle << 58)


def parse_spectra(beats):
    spectra = []
    for s in range(SUBFRAMES):
        bins = []
        for k in range(BEATS_PER_SUBFRAME):
            beat = beats[1 + BEATS_PER_SUBFRAME * s + k]
            bins += [(beat >> (16 * j)) & 0xFFFF for j in range(4)]
        spectra.append(bins)
    return spectra


def make_data_beats(spectra):
    beats = []
    for bins in spectra:
        assert len(bins) == BINS
        for k in range(BEATS_PER_SUBFRAME):
            value = 0
            for j in range(4):
                assert 0 <= bins[4 * k + j] <= 0xFFFF
                value |= bins[4 * k + j] << (16 * j)
            beats.append(value)
    return beats


# ------------------------------------------------------------
#  Noise scaling
# ------------------------------------------------------------

def scale_factors(noise):
    smallest = min(noise)
    assert smallest > 0
    return tuple(32768 if n == smallest else smallest * 32768 // n for n in noise)


def scale_spectra(spectra, factors):
    return [[p * f // 32768 for p in bins] for bins, f in zip(spectra, factors)]


# ------------------------------------------------------------
#  Hypothesis positions
# ------------------------------------------------------------

def position(h, ratio):
    t = ((h - 512) * ratio) % (1 << 24)
    q = t >> 11
    return q >> 6, q & 63


# ------------------------------------------------------------
#  Interpolation and likelihood
# ------------------------------------------------------------

def interpolate(bins, i, p):
    c = coefficients(p)
    total = sum(c[k] * bins[(i - 1 + k) % BINS] for k in range(TAPS))
    y = max(0, (total + 32) // 64)
    assert y <= Y_MAX
    return y


def likelihood(scaled, config, h):
    return sum(interpolate(bins, *position(h, ratio))
               for bins, ratio in zip(scaled, config.ratios))


def likelihoods(scaled, config):
    return {h: likelihood(scaled, config, h) for h in config.sweep()}


# ------------------------------------------------------------
#  Peak and refinement
# ------------------------------------------------------------

def refinement(left, peak, right):
    d = 2 * peak - left - right
    n = right - left
    assert d >= 1 and abs(n) <= d
    magnitude = abs(n) * 128 // d
    return -magnitude if n < 0 else magnitude


def find_peak(values, config):
    best = config.h_lo
    for h in config.sweep():
        if values[h] > values[best]:
            best = h
    peak = values[best]

    if best in (config.h_lo, config.h_last):
        return best, peak, 0, True
    return best, peak, refinement(values[best - 1], peak, values[best + 1]), False


# ------------------------------------------------------------
#  Result beat
# ------------------------------------------------------------

def pack_result(velocity=0, peak=0, range_index=0, angle=0, flags=0, sequence=0, config=0):
    assert -(1 << 19) <= velocity < 1 << 19 and 0 <= peak < 1 << 19
    assert 0 <= sequence < SEQUENCE_MODULO and config in (0, 1)
    return ((velocity & 0xFFFFF) | (peak << 20) | (range_index << 39)
            | (angle << 49) | (config << CONFIG_SHIFT) | flags | (sequence << SEQUENCE_SHIFT))


def with_sequence(beat, taken_before):
    """The beat as it leaves after taken_before beats since the last core reset."""
    return (beat & ~SEQUENCE_MASK) | (taken_before % SEQUENCE_MODULO) << SEQUENCE_SHIFT


def with_config(beat, bit):
    return (beat & ~CONFIG_MASK) | bit << CONFIG_SHIFT


def number_results(results, taken_before=0):
    """Gives each result in port order its sequence. Every result counts,
    whatever its flags; taken_before is the count since the last core reset."""
    return [with_sequence(beat, taken_before + n) for n, beat in enumerate(results)]


def unpack_result(beat):
    velocity = beat & 0xFFFFF
    if velocity & 0x80000:
        velocity -= 1 << 20
    return {
        "velocity": velocity,
        "peak": (beat >> 20) & 0x7FFFF,
        "range": (beat >> 39) & 0x3FF,
        "angle": (beat >> 49) & 0x3F,
        "edge": (beat >> 56) & 1,
        "length": (beat >> 57) & 1,
        "zero_noise": (beat >> 58) & 1,
        "aborted": (beat >> 59) & 1,
        "sequence": (beat >> SEQUENCE_SHIFT) & (SEQUENCE_MODULO - 1),
        "config": (beat >> CONFIG_SHIFT) & 1,
    }


def aborted_result(header, sequence=0, config=0):
    _, range_index, angle = parse_header(header)
    return pack_result(range_index=range_index, angle=angle, flags=FLAG_ABORTED,
                       sequence=sequence, config=config)


# ------------------------------------------------------------
#  Detection
# ------------------------------------------------------------

# The result of one detection, with sequence and CONFIG 0: its place in
# the stream gives the sequence (number_results), and its copy CONFIG.
def process_detection(beats, config):
    noise, range_index, angle = parse_header(beats[0])

    flags = 0
    if len(beats) != BEATS:
        flags |= FLAG_LENGTH
    if min(noise) == 0:
        flags |= FLAG_ZERO_NOISE
    if flags:
        return pack_result(range_index=range_index, angle=angle, flags=flags)

    scaled = scale_spectra(parse_spectra(beats), scale_factors(noise))
    best, peak, frac, edge = find_peak(likelihoods(scaled, config), config)
    velocity = (best - 512) * 256 + frac
    return pack_result(velocity, peak, range_index, angle, FLAG_EDGE if edge else 0)


def split_packets(stream):
    packets = []
    current = []
    for last, data in stream:
        current.append(data)
        if last:
            packets.append(current)
            current = []
    return packets


# Results of a stream sent after a core reset, numbered from taken_before.
# The configuration is the one reloaded by that reset, so CONFIG is 1.
def process_stream(stream, config, taken_before=0):
    return number_results([with_config(process_detection(packet, config), 1)
                           for packet in split_packets(stream)], taken_before)


# ------------------------------------------------------------
#  Configuration copies (release 2.2)
# ------------------------------------------------------------

class Core:
    """The ring's offers and the core's two configuration copies, event by
    event. A packet is stored at its header, and leaves the store when its
    sweep ends (sweep) or when a memory BIST run is granted (abort). Results
    collect in port order in results."""

    def __init__(self):
        self.offered_last = RESET_CONFIG
        self.offer = None
        self.kept = None
        self.results = []
        self.core_reset()

    # rst_n: the ring offers its kept update, else the one it offered last
    def core_reset(self):
        if self.kept is not None:
            self.offered_last = self.kept
        self.current = self.offered_last
        self.bit = 1
        self.offer = None
        self.kept = None
        self.stored = []
        self.taken = 0

    # ring_rst_n: the offer is withdrawn and the core keeps its copies
    def ring_reset(self):
        self.offered_last = RESET_CONFIG
        self.offer = None
        self.kept = None

    def update(self, config):
        if self.offer is None:
            self.offer = config
            self.offered_last = config
        else:
            self.kept = config
        self.take()

    def take(self):
        while self.offer is not None and all(bit == self.bit for bit, _, _ in self.stored):
            self.current = self.offer
            self.bit ^= 1
            self.offer = self.kept
            self.kept = None
            if self.offer is not None:
                self.offered_last = self.offer

    def packet(self, beats):
        self.stored.append((self.bit, self.current, beats))

    def sweep(self):
        bit, config, beats = self.stored.pop(0)
        self.emit(with_config(process_detection(beats, config), bit))
        self.take()

    def abort(self):
        for bit, _, beats in self.stored:
            self.emit(aborted_result(beats[0], config=bit))
        self.stored = []
        self.take()

    def emit(self, beat):
        self.results.append(with_sequence(beat, self.taken))
        self.taken += 1


# ------------------------------------------------------------
#  Sweep timing
# ------------------------------------------------------------

WINDOW_BINS = 8


def lane_fits(h_first, h, config):
    for ratio in config.ratios:
        start = ((position(h_first, ratio)[0] - 1) % BINS) & ~1
        first_tap = (position(h, ratio)[0] - 1) % BINS
        if (first_tap - start) % BINS > WINDOW_BINS - TAPS:
            return False
    return True


def sweep_cycles(config, lanes=2):
    cycles = 0
    stalls = 0
    h = config.h_lo
    while h <= config.h_last:
        issued = 1
        while issued < lanes and h + issued <= config.h_last:
            if not lane_fits(h, h + issued, config):
                stalls += 1
                break
            issued += 1
        cycles += 1
        h += issued
    return cycles, stalls


# ------------------------------------------------------------
#  Command line
# ------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def main():
    import argparse

    parser = argparse.ArgumentParser(description="Run the DLU reference model on case files.")
    parser.add_argument("config", help="ring register value file (NAME.config.hex)")
    parser.add_argument("beats", nargs="?", help="input beat file (NAME.beats.hex)")
    args = parser.parse_args()

    config = Config.unpack(read_hex(args.config)[0])
    cycles, stalls = sweep_cycles(config)
    print(f"# {config}: {cycles} sweep cycles, {stalls} stalls")
    if args.beats:
        stream = [(word >> 64, word & (1 << 64) - 1) for word in read_hex(args.beats)]
        for result in process_stream(stream, config):
            print(f"{result:016x}")


if __name__ == "__main__":
    main()
