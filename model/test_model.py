#!/usr/bin/env python3
# ============================================================
#  test_model.py   Self-test of the DLU reference model
# ============================================================

import os
import sys
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import dlu_model as model
import gen_cases
import gen_rom
from dlu_model import RESET_CONFIG, Config

ROOT = os.path.join(HERE, "..")
ONE = model.RATIO_ONE

# Ratio 1.0 repeats every 256 hypotheses, so the hand-computed cases sweep
# 300 to 700 to keep a single alias of hypothesis 514 in range.
HAND_CONFIG = Config(h_lo=300, h_hi=700)


# ------------------------------------------------------------
#  Test data
# ------------------------------------------------------------

def detection(noise, spectra, range_index=0x2A5, angle=0x2C):
    return [model.make_header(noise, range_index, angle)] + model.make_data_beats(spectra)


def stream_of(beats):
    return [(int(n == len(beats) - 1), data) for n, data in enumerate(beats)]


def hand_spectra():
    spectra = [[0] * model.BINS for _ in range(3)]
    spectra[0][1] = 6400
    spectra[0][2] = 640
    return spectra


# ------------------------------------------------------------
#  Coefficients and formats
# ------------------------------------------------------------

def test_coefficients():
    assert model.coefficients(0) == (0, 64, 0, 0)
    assert model.coefficients(32) == (-4, 36, 36, -4)
    assert model.coefficients(16) == (-4, 56, 15, -1)
    assert all(-128 <= c < 128 for p in range(64) for c in model.coefficients(p))


def test_interpolation_bound():
    largest = max(sum(c for c in model.coefficients(p) if c > 0) for p in range(64))
    assert largest == 72
    bins = [0] * model.BINS
    bins[40] = bins[41] = 0xFFFF
    assert model.interpolate(bins, 40, 32) == model.Y_MAX
    bins = [0] * model.BINS
    bins[39] = 0xFFFF
    assert model.interpolate(bins, 40, 32) == 0


def test_ring_register():
    assert model.RESET_VALUE == 0xFFC00100001000010000
    config = Config((0x78000, 0xB4000, 0xFFFFF), 700, 300)
    assert config.pack() == 0x4B2BCFFFFFB400078000
    assert Config.unpack(config.pack()) == config
    assert config.h_last == 700


def test_result_packing():
    beat = model.pack_result(-1, 0x7FFFF, 0x3FF, 0x3F, model.FLAG_EDGE)
    assert beat == 0x017FFFFFFFFFFFFF
    fields = model.unpack_result(model.pack_result(-33000, 1234, 5, 6, model.FLAG_LENGTH))
    assert (fields["velocity"], fields["peak"], fields["range"], fields["angle"]) == (-33000, 1234, 5, 6)
    assert fields["length"] == 1 and fields["edge"] == 0 and fields["config"] == 0
    assert fields["sequence"] == 0
    fields = model.unpack_result(model.pack_result(5, 6, 7, 8, model.FLAG_ABORTED, sequence=15))
    assert fields["sequence"] == 15 and fields["aborted"] == 1 and fields["config"] == 0
    assert (fields["velocity"], fields["peak"], fields["range"], fields["angle"]) == (5, 6, 7, 8)


# ------------------------------------------------------------
#  Result sequence (release 1.1)
# ------------------------------------------------------------

def test_sequence_field():
    beat = model.pack_result(-1, 0x7FFFF, 0x3FF, 0x3F, model.FLAG_EDGE, sequence=15)
    assert beat == 0xF17FFFFFFFFFFFFF
    assert model.with_sequence(beat, 0) == 0x017FFFFFFFFFFFFF
    assert model.with_sequence(beat, 16) == 0x017FFFFFFFFFFFFF
    assert model.with_sequence(beat, 37) == 0x517FFFFFFFFFFFFF
    try:
        model.pack_result(sequence=16)
    except AssertionError:
        pass
    else:
        raise AssertionError("sequence 16 packed")
    header = model.make_header((1, 2, 3), 0x155, 0x2A)
    assert model.aborted_result(header, 9) == model.with_sequence(model.aborted_result(header), 9)
    assert model.unpack_result(model.aborted_result(header, 9))["sequence"] == 9


def test_sequence_counts_every_result():
    # Good, LENGTH, ZERO_NOISE and both, 40 results: wraps twice.
    good = detection((50, 50, 50), hand_spectra())
    zero = detection((50, 0, 50), hand_spectra(), 7, 3)
    packets = [good, good[:1], zero, zero[:60], good + [0, 0]] * 8
    stream = [beat for beats in packets for beat in stream_of(beats)]
    plain = [model.process_detection(beats, HAND_CONFIG) for beats in packets]
    for taken_before in (0, 5, 16, 33):
        results = model.process_stream(stream, HAND_CONFIG, taken_before)
        assert len(results) == 40
        for n, (beat, alone) in enumerate(zip(results, plain)):
            fields = model.unpack_result(beat)
            assert fields["sequence"] == (taken_before + n) % 16
            assert beat & ~model.SEQUENCE_MASK == model.with_config(alone, 1)
            assert model.unpack_result(alone)["sequence"] == 0
    assert [model.unpack_result(b)["sequence"] for b in model.number_results(plain[:18])] \
        == list(range(16)) + [0, 1]


# ------------------------------------------------------------
#  Configuration copies (release 2.2)
# ------------------------------------------------------------

NARROW = Config(h_lo=500, h_hi=530)
WIDE = Config(h_lo=300, h_hi=700)


def configs(results):
    return [model.unpack_result(beat)["config"] for beat in results]


def swept_with(config, bit):
    beats = detection((50, 50, 50), hand_spectra())
    return model.with_config(model.process_detection(beats, config), bit)


def test_config_field():
    beat = model.pack_result(-1, 0x7FFFF, 0x3FF, 0x3F, model.FLAG_EDGE, sequence=15, config=1)
    assert beat == 0xF1FFFFFFFFFFFFFF
    assert model.with_config(beat, 0) == 0xF17FFFFFFFFFFFFF
    assert model.with_config(model.with_config(beat, 0), 1) == beat
    assert model.unpack_result(beat)["config"] == 1
    header = model.make_header((1, 2, 3), 0x155, 0x2A)
    assert model.aborted_result(header, 9, 1) == model.with_config(model.aborted_result(header, 9), 1)


def test_config_after_reset():
    # The reload gives 1, and every configuration taken later inverts it,
    # an equal value too.
    core = model.Core()
    good = detection((50, 50, 50), hand_spectra())
    core.update(HAND_CONFIG)
    for config in (NARROW, NARROW, WIDE):
        core.packet(good)
        core.sweep()
        core.update(config)
    core.packet(good)
    core.sweep()
    assert configs(core.results) == [0, 1, 0, 1]
    assert core.results[0] == swept_with(HAND_CONFIG, 0)
    assert core.results[3] & ~model.SEQUENCE_MASK == swept_with(WIDE, 1)

    # rst_n at either value restarts at 1 with the ring's value
    for updates in (0, 1):
        for _ in range(updates):
            core.update(NARROW)
        core.core_reset()
        core.packet(good)
        core.sweep()
        assert core.results[-1] == swept_with(NARROW if updates else WIDE, 1)


def test_update_waits_for_previous_copy():
    core = model.Core()
    good = detection((50, 50, 50), hand_spectra())

    # Stored detections all on the current copy: taken at once
    for _ in range(3):
        core.packet(good)
    core.update(NARROW)
    assert core.current == NARROW and core.bit == 0

    # The next waits until the three on the reset copy have left, and of
    # the two written behind it only the later is taken.
    core.packet(good)
    core.update(WIDE)
    core.update(HAND_CONFIG)
    core.update(WIDE)
    core.packet(good)
    for _ in range(2):
        core.sweep()
        assert core.current == NARROW
    core.sweep()
    assert core.current == WIDE and core.bit == 1 and core.offer == WIDE and core.kept is None

    # The second WIDE waits in turn for the two on NARROW.
    core.packet(good)
    core.sweep()
    assert core.bit == 1
    core.sweep()
    assert core.bit == 0 and core.offer is None
    core.packet(good)
    core.sweep()
    core.sweep()
    assert configs(core.results) == [1, 1, 1, 0, 0, 1, 0]
    want = [(RESET_CONFIG, 1)] * 3 + [(NARROW, 0), (NARROW, 0), (WIDE, 1), (WIDE, 0)]
    assert [beat & ~model.SEQUENCE_MASK for beat in core.results] \
        == [swept_with(config, bit) for config, bit in want]
    assert [model.unpack_result(beat)["sequence"] for beat in core.results] == list(range(7))


def test_config_resets():
    core = model.Core()
    good = detection((50, 50, 50), hand_spectra())

    # ring_rst_n withdraws the waiting offer, and the core keeps its copies.
    core.packet(good)
    core.update(NARROW)
    core.update(WIDE)
    core.ring_reset()
    core.sweep()
    core.packet(good)
    core.sweep()
    assert core.current == NARROW and configs(core.results) == [1, 0]

    # rst_n then reloads the reset value.
    core.core_reset()
    assert core.current == RESET_CONFIG and core.bit == 1 and core.taken == 0

    # rst_n with an offer waiting reloads the kept update, else the offer.
    core.packet(good)
    core.update(WIDE)
    core.update(NARROW)
    assert core.offer == NARROW
    core.core_reset()
    assert core.current == NARROW and core.bit == 1
    core.packet(good)
    core.update(WIDE)
    core.update(NARROW)
    core.update(HAND_CONFIG)
    core.core_reset()
    assert core.current == HAND_CONFIG and core.bit == 1
    assert core.offer is None and core.kept is None


def test_config_unswept_results():
    core = model.Core()
    good = detection((50, 50, 50), hand_spectra())
    zero = detection((50, 0, 50), hand_spectra(), 7, 3)

    # LENGTH and ZERO_NOISE carry their copy.
    core.packet(good[:40])
    core.update(NARROW)
    core.packet(zero)
    core.sweep()
    core.sweep()
    fields = [model.unpack_result(beat) for beat in core.results]
    assert [(f["length"], f["zero_noise"], f["config"]) for f in fields] == [(1, 0, 1), (0, 1, 0)]

    # A memory BIST abort with both copies stored keeps each one's bit.
    core.packet(good)
    core.update(WIDE)
    core.packet(zero)
    core.packet(good[:1])
    core.abort()
    assert core.current == WIDE and core.bit == 1
    fields = [model.unpack_result(beat) for beat in core.results[2:]]
    assert [(f["aborted"], f["config"], f["sequence"]) for f in fields] == [(1, 0, 2), (1, 1, 3), (1, 1, 4)]
    assert core.results[3] == model.aborted_result(zero[0], 3, 1)


def test_stream_config():
    good = detection((50, 50, 50), hand_spectra())
    stream = stream_of(good) + stream_of(good[:20])
    results = model.process_stream(stream, HAND_CONFIG)
    core = model.Core()
    core.update(HAND_CONFIG)
    core.core_reset()
    for beats in model.split_packets(stream):
        core.packet(beats)
        core.sweep()
    assert results == core.results and configs(results) == [1, 1]


# ------------------------------------------------------------
#  Scaling and positions
# ------------------------------------------------------------

def test_scale_factors():
    assert model.scale_factors((100, 200, 300)) == (32768, 16384, 10922)
    assert model.scale_factors((5, 5, 7)) == (32768, 32768, 23405)
    assert model.scale_factors((1, 65535, 65535)) == (32768, 0, 0)
    assert model.scale_spectra([[65535, 3]], (32767,)) == [[65533, 2]]


def test_positions():
    assert model.position(0, ONE) == (0, 0)
    assert model.position(513, ONE) == (0, 32)
    assert model.position(511, 0x0D000) == (127, 38)
    assert model.position(1023, 0xFFFFF) == (119, 63)
    assert model.position(612, 0x0E800) == (45, 20)


# ------------------------------------------------------------
#  Peak and refinement
# ------------------------------------------------------------

def test_refinement():
    assert model.refinement(100, 200, 150) == 42
    assert model.refinement(150, 200, 100) == -42
    assert model.refinement(463, 900, 900) == 128
    assert model.refinement(10, 20, 10) == 0


def test_hand_detection():
    # L(513..515) = 3560, 6400, 3960 gives D = 5280, N = 400 and frac = 9.
    beat = model.process_detection(detection((50, 50, 50), hand_spectra()), HAND_CONFIG)
    fields = model.unpack_result(beat)
    assert fields["velocity"] == 2 * 256 + 9
    assert fields["peak"] == 6400
    assert (fields["range"], fields["angle"], fields["edge"]) == (0x2A5, 0x2C, 0)
    assert beat == (521 | 6400 << 20 | 0x2A5 << 39 | 0x2C << 49)


def test_edge():
    beats = detection((50, 50, 50), hand_spectra())
    for config in (Config(h_lo=514, h_hi=516), Config(h_lo=510, h_hi=514),
                   Config(h_lo=514, h_hi=514), Config(h_lo=514, h_hi=3)):
        fields = model.unpack_result(model.process_detection(beats, config))
        assert fields["velocity"] == 512 and fields["peak"] == 6400 and fields["edge"] == 1

    flat = detection((50, 50, 50), [[0] * model.BINS for _ in range(3)])
    fields = model.unpack_result(model.process_detection(flat, Config(h_lo=300, h_hi=900)))
    assert fields["velocity"] == (300 - 512) * 256 and fields["peak"] == 0 and fields["edge"] == 1


def test_malformed():
    good = detection((50, 50, 50), hand_spectra())
    zero = detection((50, 0, 50), hand_spectra(), 7, 3)
    stream = (stream_of(good[:1]) + stream_of(good)
              + stream_of(good[:51]) + stream_of(good)
              + [(0, data) for data in good] + [(0, 0), (0, 0), (1, 0)] + stream_of(good)
              + stream_of(zero) + stream_of(zero[:96]))
    results = [model.unpack_result(r) for r in model.process_stream(stream, HAND_CONFIG)]
    assert len(results) == 8

    flags = [(r["length"], r["zero_noise"], r["edge"]) for r in results]
    assert flags == [(1, 0, 0), (0, 0, 0)] * 3 + [(0, 1, 0), (1, 1, 0)]
    for r in results[0:6:2] + results[6:]:
        assert r["velocity"] == 0 and r["peak"] == 0
    assert results[0]["range"] == 0x2A5 and results[7]["range"] == 7
    assert all(r["velocity"] == 521 for r in results[1:6:2])


def test_sweep_cycles():
    assert model.sweep_cycles(Config()) == (512, 0)
    assert model.sweep_cycles(Config(gen_cases.WORKLOAD_RATIOS)) == (512, 0)
    assert model.sweep_cycles(Config((0x78000, 0xB4000, 0xFFFFF))) == (1024, 1023)
    assert model.sweep_cycles(Config(h_lo=10, h_hi=12)) == (2, 0)
    assert model.sweep_cycles(Config(h_lo=10, h_hi=3)) == (1, 0)
    assert model.sweep_cycles(Config(), lanes=1) == (1024, 0)


# ------------------------------------------------------------
#  Generated files
# ------------------------------------------------------------

def test_rom_include_current():
    with open(os.path.join(ROOT, "rtl", "dlu_interp_rom.svh")) as handle:
        assert handle.read() == gen_rom.render(), "rtl/dlu_interp_rom.svh is stale"


def test_case_files_current():
    directory = os.path.join(ROOT, "tests", "cases")
    expected = gen_cases.render_all()
    present = {name for name in os.listdir(directory) if name.endswith(".hex")}
    assert present == set(expected), sorted(present ^ set(expected))
    for name, text in expected.items():
        with open(os.path.join(directory, name)) as handle:
            assert handle.read() == text, f"tests/cases/{name} is stale"


def test_case_sequences():
    # Each case starts after a core reset that loads its configuration:
    # result n carries n mod 16, and CONFIG 1.
    wraps = 0
    for name in gen_cases.CASES:
        results = [int(line, 16) for line in gen_cases.render(name)[f"{name}.results.hex"].split()]
        assert [r >> model.SEQUENCE_SHIFT for r in results] == [n % 16 for n in range(len(results))], name
        assert configs(results) == [1] * len(results), name
        wraps += len(results) // 16
    assert wraps >= 4
    flags = [model.unpack_result(int(line, 16))
             for line in gen_cases.render("sequence")["sequence.results.hex"].split()]
    for n in (14, 15, 16, 31, 32, 33):
        assert flags[n]["length"] or flags[n]["zero_noise"], n


# ------------------------------------------------------------
#  Runner
# ------------------------------------------------------------

def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS  {name}")
        except Exception:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc(file=sys.stdout)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
