#!/usr/bin/env python3
# ============================================================
#  gen_cases.py   Writes the test cases for the testbench
# ============================================================

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dlu_model as model
from dlu_model import BINS, Config

DEFAULT_OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                              "..", "tests", "cases")

WORKLOAD_RATIOS = (0x10000, 0x0D000, 0x0E800)


# ------------------------------------------------------------
#  Spectrum building
# ------------------------------------------------------------

def clip(value):
    return max(0, min(0xFFFF, int(round(value))))


def hann_response(offset):
    if abs(offset) < 1e-9:
        return 1.0
    if abs(abs(offset) - 1.0) < 1e-9:
        return 0.25
    amplitude = math.sin(math.pi * offset) / (math.pi * offset * (1.0 - offset * offset))
    return amplitude * amplitude


def target_position(velocity, ratio):
    return (velocity * ratio / 65536.0 / 2.0) % BINS


def hypothesis_position(h, ratio):
    i, p = model.position(h, ratio)
    return i + p / 64.0


def add_target(floor, centre, power, spread=3):
    bins = list(floor)
    nearest = int(math.floor(centre + 0.5))
    for k in range(nearest - spread, nearest + spread + 1):
        bins[k % BINS] += power * hann_response(k - centre)
    return bins


def exponential_floor(rng, mean):
    return [rng.expovariate(1.0 / mean) for _ in range(BINS)]


def uniform_floor(rng, mean, spread):
    return [mean * rng.uniform(1.0 - spread, 1.0 + spread) for _ in range(BINS)]


def quantize(spectra):
    return [[clip(v) for v in bins] for bins in spectra]


# ------------------------------------------------------------
#  Packets
# ------------------------------------------------------------

def packet(header, spectra, length=model.BEATS, fill=None):
    beats = [header] + model.make_data_beats(spectra)
    if length < len(beats):
        beats = beats[:length]
    while len(beats) < length:
        beats.append(fill.getrandbits(64) if fill else 0)
    return [(int(n == length - 1), data) for n, data in enumerate(beats)]


def folded_target(rng, config, velocity, noise_means, snr_db, noise_kind="exponential"):
    spectra = []
    for ratio, mean in zip(config.ratios, noise_means):
        if noise_kind == "exponential":
            floor = exponential_floor(rng, mean)
        else:
            floor = uniform_floor(rng, mean, 0.25)
        power = min(mean * 10.0 ** (snr_db / 10.0), 50000.0)
        spectra.append(add_target(floor, target_position(velocity, ratio), power))
    return quantize(spectra)


def random_header(rng, noise):
    return model.make_header(noise, rng.randrange(1024), rng.randrange(64))


def estimated_noise(rng, means):
    return tuple(max(1, clip(m * rng.uniform(0.95, 1.05))) for m in means)


def zero_spectra():
    return [[0] * BINS for _ in range(model.SUBFRAMES)]


# ------------------------------------------------------------
#  Checks on generated detections
# ------------------------------------------------------------

def expect(packet_beats, config, h=None, edge=None, peak=None):
    result = model.unpack_result(model.process_detection([d for _, d in packet_beats], config))
    found = 512 - ((128 - result["velocity"]) >> 8)
    if h is not None:
        assert found == h, (found, h)
    if edge is not None:
        assert result["edge"] == edge, result
    if peak is not None:
        assert result["peak"] == peak, result
    return packet_beats


# ------------------------------------------------------------
#  Cases
# ------------------------------------------------------------

def case_workload():
    rng = random.Random(1001)
    config = Config(WORKLOAD_RATIOS)
    packets = []
    for _ in range(24):
        velocity = rng.uniform(-500.0, 500.0)
        means = [rng.uniform(300.0, 3000.0) for _ in range(model.SUBFRAMES)]
        snr = rng.uniform(12.0, 28.0)
        spectra = folded_target(rng, config, velocity, means, snr)
        packets.append(packet(random_header(rng, estimated_noise(rng, means)), spectra))
    return config, packets


def single_subframe(bins):
    spectra = zero_spectra()
    spectra[0] = list(bins)
    return spectra


def case_edges():
    rng = random.Random(1002)
    config = Config(WORKLOAD_RATIOS)
    quiet = (400, 400, 400)
    packets = []

    for h in (0, 1023, 1, 1022):
        spectra = folded_target(rng, config, h - 512, quiet, 30.0, "uniform")
        packets.append(expect(packet(random_header(rng, quiet), spectra), config,
                              h=h, edge=int(h in (0, 1023))))

    packets.append(expect(packet(random_header(rng, quiet), zero_spectra()), config,
                          h=0, edge=1, peak=0))

    full = [[0xFFFF] * BINS for _ in range(model.SUBFRAMES)]
    packets.append(packet(random_header(rng, (65535, 65535, 65535)), full))

    bins = [0] * BINS
    bins[40] = bins[41] = 0xFFFF
    packets.append(expect(packet(random_header(rng, quiet), single_subframe(bins)), config,
                          h=81, edge=0, peak=model.Y_MAX))

    bins = [0] * BINS
    bins[10], bins[11] = 8000, 2000
    packets.append(expect(packet(random_header(rng, quiet), single_subframe(bins)), config,
                          h=20, edge=0))

    bins = [0] * BINS
    bins[70], bins[71] = 900, 700
    packets.append(expect(packet(random_header(rng, quiet), single_subframe(bins)), config,
                          h=140, edge=0, peak=900))

    bins = [0] * BINS
    bins[0] = 5000
    packets.append(expect(packet(random_header(rng, quiet), single_subframe(bins)), config,
                          h=0, edge=1, peak=5000))

    for noise in ((0, 500, 500), (500, 0, 500), (500, 500, 0), (0, 0, 0)):
        spectra = folded_target(rng, config, rng.uniform(-500.0, 500.0), (500, 500, 500), 20.0)
        packets.append(packet(random_header(rng, noise), spectra))

    for _ in range(2):
        spectra = [[rng.randrange(0x10000) for _ in range(BINS)] for _ in range(model.SUBFRAMES)]
        noise = tuple(rng.randrange(1, 0x10000) for _ in range(model.SUBFRAMES))
        packets.append(packet(random_header(rng, noise), spectra))
    return config, packets


def small_range_case(seed, h_lo, h_hi):
    rng = random.Random(seed)
    config = Config(WORKLOAD_RATIOS, h_lo, h_hi)
    means = (600, 800, 1000)
    packets = [
        packet(random_header(rng, means), folded_target(rng, config, h_lo - 512, means, 25.0)),
        packet(random_header(rng, means), folded_target(rng, config, -300.25, means, 25.0)),
        packet(random_header(rng, means), zero_spectra()),
        packet(random_header(rng, (0, 800, 1000)), folded_target(rng, config, 0.0, means, 25.0)),
    ]
    for beats in packets[:3]:
        expect(beats, config, h=h_lo, edge=1)
    return config, packets


def case_edges_single():
    return small_range_case(1003, 600, 600)


def case_edges_reversed():
    return small_range_case(1004, 700, 300)


def case_edges_narrow():
    rng = random.Random(1005)
    config = Config(WORKLOAD_RATIOS, 500, 520)
    means = (500, 500, 500)
    packets = []
    for h, edge in ((510, 0), (501, 0), (519, 0), (522, 1), (498, 1)):
        spectra = folded_target(rng, config, h - 512 + 0.3, means, 30.0, "uniform")
        beats = packet(random_header(rng, means), spectra)
        expected = min(max(h, config.h_lo), config.h_last)
        packets.append(expect(beats, config, h=expected, edge=edge))
    return config, packets


def stall_case(seed, ratios, count):
    rng = random.Random(seed)
    config = Config(ratios)
    packets = []
    for _ in range(count):
        velocity = rng.uniform(-500.0, 500.0)
        means = [rng.uniform(300.0, 3000.0) for _ in range(model.SUBFRAMES)]
        spectra = folded_target(rng, config, velocity, means, rng.uniform(15.0, 28.0))
        packets.append(packet(random_header(rng, estimated_noise(rng, means)), spectra))
    return config, packets


def case_stalls():
    return stall_case(1006, (0x78000, 0xB4000, 0xFFFFF), 12)


def case_stalls_partial():
    return stall_case(1007, (0x78000, 0x60000, 0x6C000), 8)


def case_malformed():
    rng = random.Random(1008)
    config = Config(WORKLOAD_RATIOS)
    means = (1000, 1500, 2000)

    def good():
        spectra = folded_target(rng, config, rng.uniform(-500.0, 500.0), means, 22.0)
        return packet(random_header(rng, means), spectra)

    def bad(length, noise=means):
        spectra = folded_target(rng, config, rng.uniform(-500.0, 500.0), means, 22.0)
        return packet(random_header(rng, noise), spectra, length, fill=rng)

    packets = []
    for length in (1, 2, 51, 96, 100):
        packets += [bad(length), good()]
    packets += [bad(98), good()]
    packets += [bad(40, (0, 1500, 2000)), good()]
    packets += [bad(97, (1000, 0, 2000)), good()]
    return config, packets


def two_target_spectra(rng, config, h_true, h_false, noise, true_power, false_power):
    spectra = []
    for s, ratio in enumerate(config.ratios):
        floor = uniform_floor(rng, noise[s], 0.25)
        bins = add_target(floor, hypothesis_position(h_true, ratio), true_power[s] - noise[s])
        bins = add_target(bins, hypothesis_position(h_false, ratio), false_power[s] - noise[s])
        spectra.append(bins)
    return quantize(spectra)


def case_scaling():
    rng = random.Random(1009)
    config = Config(WORKLOAD_RATIOS)
    plans = [
        ((20000, 20000, 20000), (59000,) * 3, (41000,) * 3),
        ((100, 100, 100), (60000,) * 3, (30000,) * 3),
        ((100, 100, 20000), (60000, 60000, 41000), (30000, 30000, 65535)),
        ((100, 20000, 100), (60000, 41000, 60000), (30000, 65535, 30000)),
        ((20000, 100, 100), (41000, 60000, 60000), (65535, 30000, 30000)),
        ((2000, 4000, 8000), (50000, 30000, 20000), (20000, 40000, 60000)),
        ((20000, 20001, 20002), (59000,) * 3, (41000,) * 3),
        ((1, 65535, 65535), (30000, 41000, 41000), (20000, 65535, 65535)),
    ]
    packets = []
    for noise, true_power, false_power in plans:
        h_true = rng.randrange(100, 924)
        h_false = (h_true + rng.randrange(80, 800)) % 1024
        h_false = min(max(h_false, 50), 974)
        spectra = two_target_spectra(rng, config, h_true, h_false, noise, true_power, false_power)
        beats = packet(random_header(rng, noise), spectra)

        # Sub-frames 1 and 2 scale to 0 in the last plan, and ratio 1.0 repeats every
        # 256 hypotheses, so the first alias of the true hypothesis wins the tie.
        if model.scale_factors(noise)[1:] == (0, 0):
            h_true %= 256
        packets.append(expect(beats, config, h=h_true))
    return config, packets


def random_case(seed, count, zero_ratio):
    rng = random.Random(seed)
    ratios = [rng.randrange(1 << 20) for _ in range(model.SUBFRAMES)]
    if zero_ratio:
        ratios[rng.randrange(model.SUBFRAMES)] = 0
    h_lo = rng.randrange(512)
    config = Config(ratios, h_lo, rng.randrange(h_lo + 2, 1024))
    packets = []
    for _ in range(count):
        spectra = [[rng.randrange(0x10000) if rng.random() < 0.3 else 0 for _ in range(BINS)]
                   for _ in range(model.SUBFRAMES)]
        noise = tuple(rng.randrange(1, 0x10000) for _ in range(model.SUBFRAMES))
        packets.append(packet(random_header(rng, noise), spectra))
    return config, packets


# Enough results to wrap the sequence twice (release 1.1), on a narrow range
# so that each sweep is short. Flagged results stand at and around each
# wrap, since every result counts.
def case_sequence():
    rng = random.Random(1012)
    config = Config(WORKLOAD_RATIOS, 505, 515)
    means = (700, 900, 1100)
    flagged = {14: (51, means), 15: (97, (0, 900, 1100)), 16: (99, means),
               31: (40, (700, 0, 1100)), 32: (1, means), 33: (97, (700, 900, 0))}
    packets = []
    for n in range(36):
        length, noise = flagged.get(n, (model.BEATS, means))
        spectra = folded_target(rng, config, rng.uniform(-8.0, 8.0), means, 25.0)
        packets.append(packet(random_header(rng, noise), spectra, length, fill=rng))
    return config, packets


def case_random_a():
    return random_case(1010, 6, False)


def case_random_b():
    return random_case(1011, 6, True)


CASES = {
    "workload": case_workload,
    "edges": case_edges,
    "edges_single": case_edges_single,
    "edges_reversed": case_edges_reversed,
    "edges_narrow": case_edges_narrow,
    "stalls": case_stalls,
    "stalls_partial": case_stalls_partial,
    "malformed": case_malformed,
    "scaling": case_scaling,
    "random_a": case_random_a,
    "random_b": case_random_b,
    "sequence": case_sequence,
}


# ------------------------------------------------------------
#  File rendering
# ------------------------------------------------------------

def render(name):
    config, packets = CASES[name]()
    stream = [beat for beats in packets for beat in beats]
    results = model.process_stream(stream, config)
    assert len(results) == len(packets)
    return {
        f"{name}.beats.hex": "".join(f"{last:x}{data:016x}\n" for last, data in stream),
        f"{name}.config.hex": f"{config.pack():020x}\n",
        f"{name}.results.hex": "".join(f"{result:016x}\n" for result in results),
    }


def render_all():
    files = {}
    for name in CASES:
        files.update(render(name))
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the DLU test cases.")
    parser.add_argument("output", nargs="?", default=DEFAULT_OUTPUT)
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    for filename, text in render_all().items():
        with open(os.path.join(args.output, filename), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
